set reports $build_dir/reports

# the database and DEF are written before extraction, which would drop the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# extracted timing at every corner
read_extraction $build_dir/final.spef [list $slow_corner $typical_corner $fast_corner]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set figures [open $reports/final_figures.txt w]
foreach corner [list $slow_corner $typical_corner $fast_corner] {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/final_hold_$corner.rpt
  puts $figures [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $figures [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $figures [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $figures [format "hold_tns_ps %.1f" [total_negative_slack -min]]
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# clock pin slew, the worst of the corners
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max_rise]
  if {$slew ne "" && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $figures [format "clock_slew_ps %.1f %s" $worst_slew $worst_pin]

# area
set cells [std_cells]
set core [$block getCoreArea]
set dbu [ord::microns_to_dbu 1.0]
puts $figures [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $figures [format "cells %d" [llength $cells]]
puts $figures [format "cell_area_um2 %.1f" [cell_area $cells]]
close $figures

# the levels' spread at every corner, where the level has partitions; a layout over the bound
# loses its final database and DEF, so that make builds them again
if {[llength [partition_instances]]} {
  source flow/common/levels.tcl
  set balance_log [open $reports/clock_balance_final.txt w]
  set over [check_level_spread final [list $slow_corner $typical_corner $fast_corner] $level_spread_bound $balance_log]
  close $balance_log
  if {[llength $over]} {
    file delete $build_dir/final.odb $build_dir/final.def
    error "final: the levels' means spread [join $over {, }], over $level_spread_bound ps"
  }
}
