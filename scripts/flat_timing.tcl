source flow/common/setup.tcl
source flow/common/libraries.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $build_dir/$mode/$corner
file mkdir $report_dir

# the session's verdict, one line that the make rule collects
proc finish {verdict detail} {
  global mode corner report_dir
  set line [format "%-6s %-3s %-13s %s" $mode $corner $verdict $detail]
  set file [open $report_dir/result.txt w]
  puts $file $line
  close $file
  puts $line
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# one corner a session, since several corners in one session mix their clock latencies
read_libraries $corner

# inputs
set netlists {}
set spefs {}
set missing {}
foreach design [list rri {*}$partitions] {
  set run $::env(RUN_$design)
  dict set netlists $design $run/layout/final.v
  dict set spefs $design $run/parasitics/$corner.spef
  foreach file [list $run/layout/final.v $run/parasitics/$corner.spef] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
}
if {[llength $missing]} {
  finish "NOT MEASURED" "missing [join $missing {, }]"
}

# a file of another design would be read without an error, with most nets left unannotated
dict for {design file} $spefs {
  set channel [open $file]
  set named ""
  while {[gets $channel line] >= 0 && $named eq ""} {
    regexp {^\*DESIGN\s+"([^"]*)"} $line -> named
  }
  close $channel
  if {$named ne $design} {
    finish "NOT MEASURED" "$file describes '$named', not $design"
  }
}

# flat netlist with the module hierarchy kept, so that each partition's parasitics go under its instance
foreach file [dict values $netlists] {
  read_verilog $file
}
link_design -hier rri

# the link gives each further copy of a module its own name (rri_bank_u_bank1)
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set instance [get_full_name $cell]
  set module [get_property $cell ref_name]
  foreach design $partitions {
    if {[string first / $instance] < 0 && ($module eq $design || [string match ${design}_* $module])} {
      dict set instances $instance $design
    }
  }
}
foreach design $partitions {
  if {$design ni [dict values $instances]} {
    finish "NOT MEASURED" "the top has no instance of $design"
  }
}

# parasitics
# a warning here means that the file and the netlist come from different runs
set reads [list [list [dict get $spefs rri]]]
dict for {instance design} $instances {
  lappend reads [list -path $instance [dict get $spefs $design]]
}
foreach arguments $reads {
  with_output_to_variable text {
    read_spef {*}$arguments
  }
  puts -nonewline $text
  if {[string match {*\[WARNING*} $text]} {
    finish "NOT MEASURED" "[lindex $arguments end] does not fit the netlist: [lindex [split $text \n] 0]"
  }
}

# a net that crosses a partition's edge is timed whole only if both files reached it
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  finish "NOT MEASURED" "unparsed annotation report"
}
if {$partial > 0} {
  finish "NOT MEASURED" "$partial drivers with parasitics in part only"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  } else {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "unannotated drivers with loads: [join [lrange $bare 0 19] { }]"
  finish "NOT MEASURED" "[llength $bare] loaded nets without parasitics"
}

# constraints
# the port budgets count from the mean clock arrival, as at sign-off on the built tree
set ::clock_tree_built 1
read_sdc constraints/rri_$mode.sdc
set_propagated_clock [all_clocks]

# totals, in the session's unit (ps)
proc figure {args} {
  with_output_to_variable text {
    {*}$args -digits 3
  }
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} $text -> value]} {
    error "unparsed output of '$args': $text"
  }
  return $value
}
set setup_wns [figure report_worst_slack -max]
set setup_tns [figure report_tns -max]
set hold_wns [figure report_worst_slack -min]
set hold_tns [figure report_tns -min]

# worst paths
set fields {cap slew fanout net}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields -digits 1 > $report_dir/hold.rpt

# registers of each level, and the ports
set owned {}
foreach cell [all_registers -cells] {
  set owner [lindex [split [get_full_name $cell] /] 0]
  if {![dict exists $instances $owner]} {
    set owner top
  }
  dict lappend owned $owner $cell
}
set top_starts [concat [dict get $owned top] [all_inputs -no_clocks]]
set top_ends [concat [dict get $owned top] [all_outputs]]

# paths across partition edges
# latencies are the clock arrivals at the launching and capturing register, late for the
# launch and early for the capture at setup, and the other way round at hold
set crossing_table [open $report_dir/crossings.rpt w]
puts $crossing_table [format "%-22s %-5s %9s %9s %9s %9s  %s" crossing check slack launch capture skew path]
set crossing_paths $report_dir/crossing_paths.rpt
file delete $crossing_paths

proc crossing {name args} {
  global crossing_table crossing_paths fields
  foreach {check side other} {setup max min hold min max} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $ends]} {
      puts $crossing_table [format "%-22s %-5s %9s" $name $check none]
      continue
    }
    set end [lindex $ends 0]
    set start_pin [get_property $end startpoint]
    set launch -
    if {![get_property $start_pin is_port]} {
      foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
        if {[get_property $pin is_register_clock]} {
          set launch [format %.1f [get_property $pin arrival_${side}_rise]]
        }
      }
    }
    set capture -
    set capture_pin [get_property $end endpoint_clock_pin]
    if {$capture_pin ne ""} {
      set capture [format %.1f [get_property $capture_pin arrival_${other}_rise]]
    }
    set skew -
    if {$launch ne "-" && $capture ne "-"} {
      set skew [format %.1f [expr {$capture - $launch}]]
    }
    puts $crossing_table [format "%-22s %-5s %9.1f %9s %9s %9s  %s -> %s" $name $check [get_property $end slack] $launch $capture $skew \
      [get_full_name $start_pin] [get_full_name [get_property $end endpoint]]]
    puts [format "%-22s %-5s %9.1f ps" $name $check [get_property $end slack]]
    report_checks -path_delay $side -group_path_count 1 {*}$args -format full_clock_expanded -fields $fields -digits 1 >> $crossing_paths
  }
}

set repack_instances [dict keys [dict filter $instances value rri_repack]]
dict for {instance design} $instances {
  crossing "top -> $instance" -from $top_starts -to [dict get $owned $instance]
  crossing "$instance -> top" -from [dict get $owned $instance] -to $top_ends
  if {$design eq "rri_bank"} {
    foreach repack $repack_instances {
      crossing "$instance -> $repack" -from [dict get $owned $instance] -to [dict get $owned $repack]
      crossing "$repack -> $instance" -from [dict get $owned $repack] -to [dict get $owned $instance]
    }
  }
}
close $crossing_table

# clock arrival at the registers of each level
# clock gates are left out, and the SRAMs get rows of their own, as the tree does not balance them
# against the flops
set skew_table [open $report_dir/skew.rpt w]
puts $skew_table [format "%-10s %-16s %9s %9s %9s %9s %12s" clock sinks count early mean late "mean - top"]
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
foreach clock [all_clocks] {
  set sinks [all_registers -clock_pins -rise_clock $clock -edge_triggered]
  foreach cell $srams {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_name $clock] in [lmap one [get_property $pin clocks] { get_name $one }] && [get_property $pin is_clock]} {
        lappend sinks $pin
      }
    }
  }
  set arrivals {}
  foreach pin [lsort -unique $sinks] {
    set cell [get_cells -of_objects $pin]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} continue
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni [dict keys $instances]} {
      set owner top
    }
    if {[get_property $cell ref_name] eq $sram_master} {
      append owner " SRAM"
    }
    dict lappend arrivals $owner [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  if {![dict exists $arrivals top]} continue

  set means {}
  dict for {owner pairs} $arrivals {
    set middles [lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]
    dict set means $owner [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  }
  dict for {owner pairs} $arrivals {
    set early [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set late [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set mean [dict get $means $owner]
    set line [format "%-10s %-16s %9d %9.1f %9.1f %9.1f %12.1f" [get_name $clock] $owner [llength $pairs] \
      $early $mean $late [expr {$mean - [dict get $means top]}]]
    puts $skew_table $line
    puts $line
  }
}
puts $skew_table ""
close $skew_table
report_clock_skew -setup -digits 1 >> $report_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/skew.rpt

# verdict
set detail [format "setup WNS %.3f TNS %.3f  hold WNS %.3f TNS %.3f ns" \
  [expr {$setup_wns / 1000}] [expr {$setup_tns / 1000}] [expr {$hold_wns / 1000}] [expr {$hold_tns / 1000}]]
if {$setup_wns < 0 || $hold_wns < 0} {
  finish FAIL $detail
}
finish PASS $detail
