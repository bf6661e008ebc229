source flow/$level/clock.tcl
set reports $build_dir/reports
file mkdir $reports

# global route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# repair on routed wires
# the timing repair runs inside an incremental route, so only the nets that it touches are
# routed again
estimate_parasitics -global_routing
global_route -start_incremental

# a level with partitions evens out its registers and theirs on the routed estimate before the
# repair: on W's first top the global routes put the top's registers 38 ps after the repack
# partition's at SS, and the hold repair that followed on the requester outputs overflowed the
# south strip
if {[llength [partition_instances]]} {
  source flow/common/balance.tcl
  read_sdc constraints/${level}_func.sdc
  estimate_parasitics -global_routing
}
# scan_en is held by case analysis in the functional mode, so its net is buffered by name
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
check_placement

# figures
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
set figures [open $reports/groute_figures.txt w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $figures
