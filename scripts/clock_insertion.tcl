source flow/common/setup.tcl
source flow/common/libraries.tcl

set corner $::env(CORNER)
set out_path $::env(INSERTION_OUT)

# one corner a session, since several corners in one session mix their clock latencies
read_libraries $corner

# inputs
set files {}
foreach design [list rri {*}$partitions] {
  set run $::env(RUN_$design)
  foreach file [list $run/layout/final.v $run/parasitics/$corner.spef] {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
  dict set files $design [list $run/layout/final.v $run/parasitics/$corner.spef]
}

# flat netlist with the module hierarchy kept, so that each partition's parasitics go under its instance
dict for {design pair} $files {
  read_verilog [lindex $pair 0]
}
link_design -hier rri

# the link gives each further copy of a module its own name (rri_bank_u_bank1)
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  set module [get_property $cell ref_name]
  foreach design $partitions {
    if {$module eq $design || [string match ${design}_* $module]} {
      dict set instances [get_full_name $cell] $design
    }
  }
}
foreach design $partitions {
  if {$design ni [dict values $instances]} {
    error "the top has no instance of $design"
  }
}

# parasitics
# a warning here means that the file and the netlist come from different runs
set reads [list [list [lindex [dict get $files rri] 1]]]
dict for {instance design} $instances {
  lappend reads [list -path $instance [lindex [dict get $files $design] 1]]
}
foreach arguments $reads {
  with_output_to_variable text {
    read_spef {*}$arguments
  }
  if {[string match {*\[WARNING*} $text]} {
    error "[lindex $arguments end] does not fit the netlist: [lindex [split $text \n] 0]"
  }
}

set ::clock_tree_built 1
read_sdc constraints/rri_func.sdc
set_propagated_clock [all_clocks]

# ctrl_clk arrival at every register, midway between early and late, from the top's clock port
# clock gates and the SRAMs are left out, since the trees balance the flops alone
# the first arrival is asked for ahead of the loop, since the timer knows the clock network
# only once it has found the arrivals
set sinks [all_registers -clock_pins -rise_clock [get_clocks ctrl_clk] -edge_triggered]
get_property [lindex $sinks 0] arrival_max_rise
set lines {}
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} {
      set gate 1
    }
  }
  if {$gate} continue
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {![dict exists $instances $owner]} {
    set owner top
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  lappend lines [format "%s %s %s %.2f" $corner $owner [get_full_name $pin] $arrival]
}

# a clock net without parasitics would be timed as an ideal wire
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unparsed annotation report"
}
if {$partial > 0} {
  error "$partial drivers with parasitics in part only"
}
foreach line [lrange [split [string trim $annotation] \n] 1 end-1] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin ne "" && [llength [get_property $pin clocks]]} {
    error "the clock net of [get_full_name $pin] has no parasitics"
  }
}

set file [open $out_path w]
puts $file [join $lines \n]
close $file
puts "clock insertion: [llength $lines] register clock pins at $corner"
