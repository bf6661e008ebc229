source flow/common/setup.tcl
source flow/$level/setup.tcl
source flow/common/libraries.tcl

set corners [list $slow_corner $typical_corner $fast_corner]
read_libraries $corners
read_db $build_dir/$stage.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/$stage.spef
}
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# arrival of the rising ctrl_clk edge at each partition's clock pin, late and early, in ns
set out [open $::env(INSERTION_OUT) w]
set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $partitions} continue
  set pin [get_pins [$inst getName]/ctrl_clk]
  foreach corner $corners {
    with_output_to_variable text {
      report_arrival -scene $corner -digits 2 $pin
    }
    if {![regexp {\(ctrl_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising ctrl_clk arrival at [get_full_name $pin] at $corner"
    }
    puts $out [format "%s %s %s %.4f %.4f" [$inst getName] [[$inst getMaster] getName] $corner [expr {$early / 1000.0}] [expr {$late / 1000.0}]]
  }
  incr found
}
close $out
if {$found == 0} {
  error "no partition instance in $build_dir/$stage.odb"
}
