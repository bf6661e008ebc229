source flow/$level/clock.tcl
file mkdir $build_dir/reports

# a level's skew limit bounds the whole tree, and at the top the builder counts the partitions'
# registers through the insertion delay of their timing views
set skew_bound [expr {[info exists clock_max_skew] ? [list -max_skew $clock_max_skew] : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels {*}$skew_bound

# port budgets count from the mean clock arrival once the tree stands, so the constraints are read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# chains stitched again by clock leaf
dict for {clock ports} $scan_chains {
  restitch_by_leaf $clock $ports
}

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/clock_hold_before.rpt
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement

set reports $build_dir/reports
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/clock_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/clock_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_electrical.rpt
report_clock_skew > $reports/clock_skew.rpt
set figures [open $reports/clock_figures.txt w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $figures
