# floorplan
# the bank rows and the spine between them stand under the repack partition, and the top's own
# strips run along the south and north edges, so the outline follows the partitions
set core_margin 2.16
# the halo is two rows, so the channel between the bank rows keeps rows of its own, where the
# lower banks' beats are buffered before they cross the upper banks
set macro_halo 0.54
set macro_orientations {R0 MY}
set south_strip 25.11
set north_strip 5.4
set bank_channel 4.32
set repack_channel 10.8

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
