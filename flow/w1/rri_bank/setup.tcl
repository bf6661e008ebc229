# floorplan
set utilization 0.52
set utilization_band {0.50 0.62}
# the clock tree, hold buffers and fill add up to 18 points after placement
set routed_utilization_band {0.50 0.70}
set core_margin 1.08
# the logic column between the stacks is sized for the specification's 52% of the counted area,
# and the halo on either side takes the rest
set macro_halo 3.132
set stack_macros 5

set macro_orientations {MY R0}

# pins
# the spine inputs come in on the south edge from the top's south strip, and the banks stand in
# R0 on the common grid of the M3 and M5 tracks, so both layers meet the top's tracks
set pin_sides {
  bottom {sp_pc* ctrl_clk rst scan_en scan_in* scan_out*}
  top {bk_* rel_* ev_* stg_free*}
}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M3 M5}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set supply_pin_layer M6

# taps
set tap_distance 25

# scan
# chains by clock, with the scan ports that each takes
set scan_chains {ctrl_clk {0 1}}

# hold at the input registers
# each spine input needs about 30 ps more at the fast corner, which a delay cell in place of its
# port buffer gives with one cell where repair would add a second
set port_delay_cells 1
set port_delay_reach 25
