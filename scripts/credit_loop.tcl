source flow/common/setup.tcl
source flow/common/libraries.tcl

set run $::env(RUN)
set out_path $::env(LOOP_OUT)

# one-cycle credit loop of every port: the credit count and its nonzero flag, the line state
# and the crossbar selects, which the A1 change reaches through spare gates
set loop_registers {*u_port.credit_count* *u_port.credit_nonzero* *u_port.read_select* *u_port.line_active* *u_port.next_entry* *u_port.last_pick*}

foreach file [list $run/layout/final.v $run/parasitics/SS.spef] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

read_libraries SS
read_verilog $run/layout/final.v
link_design rri_repack
read_spef $run/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc constraints/rri_repack_func.sdc
set_propagated_clock [all_clocks]

set ends [get_pins -of_objects [get_cells $loop_registers] -filter "direction == input && name == D"]
if {[llength $ends] == 0} {
  error "no loop register found"
}
report_checks -path_delay max -to $ends -group_path_count 5 -format full_clock_expanded -digits 1 > [file rootname $out_path].rpt
set path [lindex [find_timing_paths -path_delay max -to $ends] 0]
set slack [sta::time_sta_ui [$path slack]]

# spare gates that a metal change put into the loop, found by their loaded outputs; the tie cells
# and flops are left out, since their outputs always drive the cluster's inputs and the scan chain
set spare_outputs {}
foreach cell [get_cells -quiet spare_*] {
  if {[regexp {^(TIE|SDF)} [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend spare_outputs $pin
    }
  }
}
set spare_figure ""
if {[llength $spare_outputs]} {
  set spare_paths [find_timing_paths -path_delay max -through $spare_outputs -to $ends]
  if {[llength $spare_paths]} {
    set spare_slack [sta::time_sta_ui [[lindex $spare_paths 0] slack]]
    set spare_figure [format " %.1f %d" $spare_slack [llength $spare_outputs]]
    report_checks -path_delay max -through $spare_outputs -to $ends -format full_clock_expanded -digits 1 >> [file rootname $out_path].rpt
    puts [format "credit loop: worst setup slack %.1f ps at SS through %d spare gates in use" $spare_slack [llength $spare_outputs]]
  }
}

set file [open $out_path w]
puts $file [format "%.1f %d%s" $slack [llength $ends] $spare_figure]
close $file
puts [format "credit loop: worst setup slack %.1f ps at SS over %d endpoints" $slack [llength $ends]]
