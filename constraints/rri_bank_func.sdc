# clock
create_clock -name ctrl_clk -period 1000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# test mode off
# scan_en is low in functional operation, and the shift mode times the scan paths
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the SRAM has a typical view only, so its own delays are derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctrl_clk]

# spine inputs and reset
# the top launches these a cycle ahead from about 330 um away, and 400 ps of it is left to the bank
set spine [get_ports {sp_pc* rst}]
set_input_delay {*}$outside -max 600 $spine
set_input_delay {*}$outside -min 0 $spine

# staging credits from repack
set_input_delay {*}$outside -max 600 [get_ports stg_free*]
set_input_delay {*}$outside -min 0 [get_ports stg_free*]

# beats, releases and events
# every output is registered at the north edge, so 350 ps covers the register and its pin buffer
set beats [get_ports {bk_* rel_* ev_*}]
set_output_delay {*}$outside -max 650 $beats
set_output_delay {*}$outside -min 0 $beats

# scan ports
# the scan ports carry nothing while scan_en is low, so these budgets only keep them constrained
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
