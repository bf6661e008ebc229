# floorplan
# the partition spans W's bank row, and its width and row count are chosen together, in whole
# sites and rows, so that the core holds the counted area at 50% and the die stays within its
# goal, which a wide shape's margin ring makes harder
set utilization 0.50
set utilization_band {0.48 0.60}
# the clock tree, hold buffers and fill add up to 18 points after placement
set routed_utilization_band {0.48 0.68}
set core_margin 1.08
set die_width 175.5
set macro_halo 0
set macro_orientations {}

# pins
set pin_sides {
  bottom {ctrl_clk bank?_valid bank?_slot* bank?_sector* bank?_data* bank?_status* bank?_stg_free*}
  top {req*}
  left {rst scan_en scan_in* scan_out* credit_count* credit_overflow}
}
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5 M3}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set supply_pin_layer M6

# taps
set tap_distance 25

# scan
# chains by clock, with the scan ports that each takes
set scan_chains {ctrl_clk {0 1 2 3 4 5 6 7}}

# timing
# registers of the one-cycle credit loop, which keeps 150 ps of setup slack for the four-credit
# start of stepping A1
set loop_registers {*u_port.credit_count* *u_port.read_select* *u_port.line_active* *u_port.next_entry* *u_port.last_pick*}
