# floorplan
set utilization 0.52
set utilization_band {0.50 0.62}
# the clock tree, hold buffers and fill add up to 18 points after placement
set routed_utilization_band {0.50 0.70}
set core_margin 1.08
set macro_halo 2.16
set stack_macros 5
set stack_gap [expr {2 * $macro_halo}]
set macro_orientations {MY}

# pins
set pin_sides {
  right {sp_pc* ctrl_clk rst scan_en scan_in* scan_out*}
  top {bk_* rel_* ev_* stg_free*}
}
set pin_layers_horizontal {M4}
# vertical pins keep to M5, whose tracks the mirrored copies at the top still meet
set pin_layers_vertical {M5}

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
