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

set file [open $out_path w]
puts $file [format "%.1f %d" $slack [llength $ends]]
close $file
puts [format "credit loop: worst setup slack %.1f ps at SS over %d endpoints" $slack [llength $ends]]
