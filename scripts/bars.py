"""Bars of the project's own target checks, each in the units of its name."""

# floorplan
UTILIZATION_START = {"rri_bank": 0.52, "rri_repack": 0.50}
# a level may lie 2 points below its start from rounding to rows and sites, and above it by what
# layout adds: port and repair buffers after placement, then the clock tree and hold cells
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = {"place": 0.10, "final": 0.18}
CHANNEL_WIDTH_UM = 12.0

# cells
SLVT_SHARE = 0.32
SPARE_SHARE = (0.02, 0.03)
SPARE_REACH_UM = 20.0
SPARE_REACH_LEVELS = ("rri_repack", "rri")

# scan chains, by level and scan port, as shortest and longest length
# a length given as about N may move by 1% with the number of spare clusters
CHAIN_TOLERANCE = 0.01
CHAIN_FLOPS = {
    "rri_bank": {0: (707, 708), 1: (707, 708)},
    "rri_repack": {port: 2400 for port in range(8)},
    "rri": {0: 1405, 1: (68, 68)},
}
CHAIN_IMBALANCE = 1
# W1's top carries the 590 flops of the launch registers' second copies on its ctrl_clk chain
CHAIN_FLOPS_W1 = {"rri": {0: 1994, 1: (68, 68)}}

# clock tree
LEVEL_ARRIVAL_SPREAD_PS = 30.0
LEVEL_ARRIVAL_CORNERS = ("SS", "TT", "FF")
PORT_REGISTER_OFFSET_PS = 20.0
PORT_REGISTER_CORNER = "SS"

# timing
CREDIT_RESERVE_PS = 150.0
# setup slack at SS of the repack partition's sign-off and of flat timing, in stepping B0
SETUP_MARGIN_PS = 20.0
# hold cells of the repack partition on scan inputs, in stepping B0
SCAN_HOLD_CELLS = 2000

# power
IR_SHARE_PCT = 1.5
SRAM_POWER_MW = 1.2
# the top's power at the workload at TT, in stepping B0
BLOCK_POWER_MW = 100.0
# the power revision W1: the block, and no level above W's own figure in W's record run
W1_BLOCK_POWER_MW = 97.0
W1_LEVEL_POWER_MW = {"rri_bank": 17.037, "rri_repack": 15.467, "rri": 16.302}
# W1's repack partition holds W's setup slack at SS even while the 20 ps stands open
W1_SETUP_FLOOR_PS = 9.6

# bench
IDLE_LATENCY_CYCLES = 13
THROUGHPUT_GBPS = 51.2


def chain_range(level, port, stepping=None):
    """Shortest and longest length of one chain, or None where the level has no such chain."""
    chains = CHAIN_FLOPS_W1 if stepping == "w1" and level in CHAIN_FLOPS_W1 else CHAIN_FLOPS
    wanted = chains.get(level, {}).get(port)
    if isinstance(wanted, tuple) or wanted is None:
        return wanted
    return (round(wanted * (1 - CHAIN_TOLERANCE)), round(wanted * (1 + CHAIN_TOLERANCE)))
