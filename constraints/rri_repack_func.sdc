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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctrl_clk]

# beats from the banks and reset
# the lower banks send their beats across the upper banks, and 400 ps is left to the input registers
set beats [get_ports {bank?_valid bank?_slot* bank?_sector* bank?_data* bank?_status* rst}]
set_input_delay {*}$outside -max 600 $beats
set_input_delay {*}$outside -min 0 $beats

# staging credits to the banks
set_output_delay {*}$outside -max 600 [get_ports bank?_stg_free*]
set_output_delay {*}$outside -min 0 [get_ports bank?_stg_free*]

# requester ports
# the top's budget of 650 ps lies beyond its north pins, and its port buffers take 100 ps more
set requests [get_ports {req?_valid req?_data* req?_tag* req?_sector* req?_status*}]
set_output_delay {*}$outside -max 750 $requests
set_output_delay {*}$outside -min 0 $requests
set_input_delay {*}$outside -max 750 [get_ports req?_credit]
set_input_delay {*}$outside -min 0 [get_ports req?_credit]

# credit counts to the register file
set counts [get_ports {credit_count* credit_overflow}]
set_output_delay {*}$outside -max 650 $counts
set_output_delay {*}$outside -min 0 $counts

# scan ports
# the scan ports carry nothing while scan_en is low, so these budgets only keep them constrained
set_input_delay {*}$outside -max 100 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
