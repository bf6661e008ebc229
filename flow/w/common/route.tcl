set reports $build_dir/reports
set top_layer [lindex [split $signal_layers -] 1]

proc route_violations {report} {
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# detailed route
# the top layer is set again here, since the router keeps its own bound apart from the guides,
# and a second call goes on from the wires of the first where that left violations
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_layer -verbose 1
if {[route_violations $reports/route_drc.rpt]} {
  detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_layer -verbose 1
}
if {[route_violations $reports/route_drc.rpt]} {
  write_db $build_dir/route_unclosed.odb
  error "route: [route_violations $reports/route_drc.rpt] violations are left, see $reports/route_drc.rpt"
}

# repair on extracted wires
# the routed clock wires move the port registers against the mean arrival, so the constraints
# are read again after extraction, setup and hold are repaired once more and the new cells are routed
read_extraction $build_dir/route.spef [list $slow_corner $fast_corner]
global_route -start_incremental

# a level with partitions evens out its registers and theirs on the extracted clock wires
if {[llength [partition_instances]]} {
  source flow/common/balance.tcl
}
read_sdc constraints/${level}_func.sdc

# scan_en is constant in both modes, so the timer carries no slew on its net while the case
# analysis stands, but sign-off holds its pins to the slew limit, so it is lifted for this repair
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# hold cells on input ports that the extracted wires do not need, in a level that asks for it
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}
if {[info exists port_hold_trim]} {
  source flow/common/hold_trim.tcl
  foreach {pattern margin} $port_hold_trim {
    trim_port_hold $pattern $margin
  }
}
detailed_placement

# spare reach, where the clock stage wrote the clusters' spots
if {[file exists $build_dir/spare_spots.txt]} {
  source flow/common/spare_reach.tcl
  restore_spare_reach {*}[read_spare_spots $build_dir/spare_spots.txt]
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_layer -verbose 1
# as after the first route, a second call goes on from the wires where the first left violations
if {[route_violations $reports/route_drc.rpt]} {
  detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_layer -verbose 1
}

# violations and antennas
set violations [route_violations $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]
set figures [open $reports/route_figures.txt w]
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
close $figures
puts "route: $violations violations, $antennas antenna violations"

# the levels once more, on the final wires, at both corners of the balance
# a layout whose spread at either corner is over the bound stops here, since the bar at sign-off
# is 30 ps and the two extractions differ by about 5 ps between levels
if {[llength [partition_instances]]} {
  read_extraction $build_dir/route_balanced.spef [list $slow_corner $fast_corner]
  set balance_log [open $reports/clock_balance_route.txt a]
  set over [check_level_spread routed [list $slow_corner $fast_corner] $level_spread_bound $balance_log]
  close $balance_log
  if {[llength $over]} {
    write_db $build_dir/route_unbalanced.odb
    error "route: the levels' means spread [join $over {, }], over $level_spread_bound ps"
  }
}
