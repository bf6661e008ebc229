source flow/$level/clock.tcl
file mkdir $build_dir/reports

# the spare clusters' spots before the stage's repair, for the route stage of a level that keeps
# their reach
file delete -force $build_dir/spare_spots.txt
if {[info exists spare_reach_aim]} {
  source flow/common/spare_reach.tcl
  write_spare_spots $build_dir/spare_spots.txt $spare_reach_aim
}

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

# chains stitched again by clock leaf, in a level that asks for it with its leaves in the order
# of the clock tree
if {[info exists scan_tree_order] && $scan_tree_order} {
  source flow/common/scan_order.tcl
}
dict for {clock ports} $scan_chains {
  restitch_by_leaf $clock $ports
}

estimate_parasitics -placement

# port leaves
# the builder drives the leaves beside the clock pin as fast as the rest, so the port band's
# registers there stand before the level's mean, where the port budgets count from the mean. A
# leaf buffer whose port registers stand further than the level's bound from the mean becomes the
# strongest clock buffer that brings them within it, and the constraints are read again, so that
# the budgets count from the new mean.
if {[info exists clock_port_bound]} {
  source flow/common/port_leaves.tcl
  balance_port_leaves $clock_port_bound
  read_sdc constraints/${level}_func.sdc
  estimate_parasitics -placement
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/clock_hold_before.rpt
repair_timing -setup -setup_margin $setup_margin

# input port buffers as delay cells
# in the bank a register fed straight from an input port misses hold by some 30 ps at the fast
# corner, since the port's minimum delay is zero, so its port buffer becomes the smallest delay
# cell that covers the miss, where it would otherwise be kept and followed by a delay cell of its
# own. a buffer whose wire spans more than the level's reach stays, since a delay cell on a long
# wire is slow at the slow corner.
set swapped 0
foreach port [expr {[info exists port_delay_cells] && $port_delay_cells ? [$block getBTerms] : {}}] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] != 1} continue
  set buffer [[lindex [$net getITerms] 0] getInst]
  set original [[$buffer getMaster] getName]
  if {![string match BUF* $original] && ![string match HB* $original]} continue
  set output [get_pins [$buffer getName]/Y]
  if {[get_property $output slack_min] >= $hold_margin} continue
  set load [[$buffer findITerm Y] getNet]
  set x_low [[$buffer getBBox] xMin]
  set y_low [[$buffer getBBox] yMin]
  set x_high [[$buffer getBBox] xMax]
  set y_high [[$buffer getBBox] yMax]
  foreach sink [$load getITerms] {
    set sink_box [[$sink getInst] getBBox]
    set x_low [expr {min($x_low, [$sink_box xMin])}]
    set y_low [expr {min($y_low, [$sink_box yMin])}]
    set x_high [expr {max($x_high, [$sink_box xMax])}]
    set y_high [expr {max($y_high, [$sink_box yMax])}]
  }
  if {($x_high - $x_low) + ($y_high - $y_low) > [ord::microns_to_dbu $port_delay_reach]} continue
  set kept $original
  foreach cell $hold_cells {
    replace_cell [$buffer getName] $cell
    if {[get_property $output slack_max] < $setup_margin} break
    set kept $cell
    if {[get_property $output slack_min] >= $hold_margin} break
  }
  replace_cell [$buffer getName] $kept
  if {$kept ne $original} {
    incr swapped
  }
}
puts "port buffers made delay cells: $swapped"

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
