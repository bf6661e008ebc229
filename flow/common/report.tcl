set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# timing at the slow corner with the derates of the constraints
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# figures
set cells [std_cells]
set counts {}
foreach inst $cells {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  dict incr counts $vt
}
set dbu [ord::microns_to_dbu 1.0]
set rows_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_area [expr {$rows_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set core [$block getCoreArea]
set figures [open $reports/figures.txt w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $figures [format "cells %d" [llength $cells]]
puts $figures [format "cell_area_um2 %.1f" [cell_area $cells]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * [cell_area $cells] / $rows_area}]]
set spares [lsearch -all -inline -regexp [lmap inst $cells {$inst getName}] {^spare_}]
set spare_area [cell_area [lmap name $spares {$block findInst $name}]]
puts $figures [format "spare_clusters %d" [llength [lsearch -all -inline $spares *_flop]]]
puts $figures [format "spare_share_pct %.2f" [expr {100.0 * $spare_area / [cell_area $cells]}]]
foreach vt {R L SL} {
  set count [expr {[dict exists $counts $vt] ? [dict get $counts $vt] : 0}]
  puts $figures [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / [llength $cells]}]]
}
if {[info exists loop_registers]} {
  set ends [get_pins -of_objects [get_cells $loop_registers] -filter "direction == input && name == D"]
  report_checks -path_delay max -to $ends -group_path_count 5 -digits 1 > $reports/loop.rpt
  set loop_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $ends] 0] slack]]
  puts $figures [format "loop_slack_ps %.1f" $loop_slack]
}
close $figures

write_def $build_dir/place.def

# checks that stop the flow
# a synchronizer's first stage behind an asynchronous port is bounded by set_max_delay alone,
# which check_setup does not count as a constraint
set problems {}
set unconstrained {}
set listing 0
set file [open $reports/check_setup.rpt]
set text [read $file]
close $file
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listing 1
  } elseif {[regexp {^\S} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne "" && ![string match {*sync.stage1*} $line]} {
    lappend unconstrained [string trim $line]
  }
}
if {[llength $unconstrained]} {
  lappend problems "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

if {[llength $empty_queries]} {
  lappend problems "[llength $empty_queries] constraint queries match nothing, such as [lindex $empty_queries 0]"
}

# macros inside the core, on the manufacturing grid, in R0 or MY, and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "macro $name is [$inst getOrient], not R0 or MY"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend problems "$open_supplies supply pins are unconnected"
}

foreach problem $problems {
  puts "report: $problem"
}
if {[llength $problems]} {
  error "report: [llength $problems] checks failed"
}
