# shift clocks
# both clock ports carry the shift clock, and each chain stays inside its own domain
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode on
# scan_en is high for the whole shift, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# both resets are held inactive while the chains shift
set_case_analysis 1 [get_ports ctrl_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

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
set ctrl_outside [at_mean_arrival ctrl_clk]
set fab_outside [at_mean_arrival fab_clk]

# scan ports
# chain 1 belongs to the fabric domain and every other chain to the ctrl domain
set ctrl_scan_in [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set ctrl_scan_out [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$ctrl_outside -max 2000 $ctrl_scan_in
set_input_delay {*}$ctrl_outside -min 0 $ctrl_scan_in
set_output_delay {*}$ctrl_outside -max 2000 $ctrl_scan_out
set_output_delay {*}$ctrl_outside -min 0 $ctrl_scan_out
set_input_delay {*}$fab_outside -max 2000 [get_ports {scan_in[1]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$fab_outside -max 2000 [get_ports {scan_out[1]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[1]}]

# functional ports
set ctrl_inputs [get_ports {dfi_* req?_credit}]
set_input_delay {*}$ctrl_outside -max 2000 $ctrl_inputs
set_input_delay {*}$ctrl_outside -min 0 $ctrl_inputs
set ctrl_outputs [get_ports {req?_valid req?_data* req?_tag* req?_sector* req?_status* rel_*}]
set_output_delay {*}$ctrl_outside -max 2000 $ctrl_outputs
set_output_delay {*}$ctrl_outside -min 0 $ctrl_outputs
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fab_outside -max 2000 $bus_inputs
set_input_delay {*}$fab_outside -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -max 2000 $bus_outputs
set_output_delay {*}$fab_outside -min 0 $bus_outputs

# clock domain crossings
# the functional crossings still exist in the netlist, and a ctrl_clk period bounds them as in the functional mode
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks ctrl_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks fab_clk]
