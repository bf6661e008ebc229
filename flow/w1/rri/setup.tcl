# floorplan
# the four banks stand in one row between the south strip and the repack partition, which spans
# the width under the north strip; the outline is exactly 180 um wide, and the rounding to sites
# goes into the east margin
set die_width 180.0
set core_margin 2.16
# the halo is two rows, so the channel between the bank row and the repack partition keeps rows
# of its own for the release and event registers
set macro_halo 0.54
set macro_orientations {R0}
set south_strip 30.24
set repack_channel 5.4
set north_strip 5.4

# pins
set pin_sides {
  bottom {dfi_*}
  top {req*}
  left {ctrl_clk fab_clk ctrl_rst_n fab_rst_n rel_* ahb_* scan_*}
}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set supply_pin_layer M9

# taps
set tap_distance 25

# scan
# chains by clock, with the scan ports that each takes, beside the partitions' chains that pass through
set scan_chains {ctrl_clk {0} fab_clk {1}}

# level balance
# a route or final stage that leaves the levels' means further apart than this at any corner
# stops; sign-off's extraction read the levels up to 5.2 ps further apart than the router's, so
# 24 ps keeps the 30 ps bar
set level_spread_bound 24.0
