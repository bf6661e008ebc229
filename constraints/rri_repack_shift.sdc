# shift clock
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# test mode on
# scan_en is high for the whole shift, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ctrl_clk]

# scan ports
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
set inputs [get_ports {bank?_valid bank?_slot* bank?_sector* bank?_data* bank?_status* rst req?_credit}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {bank?_stg_free* req?_valid req?_data* req?_tag* req?_sector* req?_status* credit_count* credit_overflow}]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
