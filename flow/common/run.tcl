source flow/common/setup.tcl
source flow/$level/setup.tcl
source flow/common/libraries.tcl
source flow/common/cells.tcl

if {$stage eq "views"} {
  source flow/common/views.tcl
  exit
}

if {$stage eq "final"} {
  read_libraries [list $slow_corner $typical_corner $fast_corner]
} elseif {$stage in $hold_stages} {
  read_libraries [list $slow_corner $fast_corner]
} else {
  read_libraries $slow_corner
}
set_dont_use $layout_dont_use
if {$stage eq "floorplan"} {
  read_verilog $build_dir/synth.v
  link_design $level
} else {
  read_db $build_dir/[dict get $previous_stage $stage].odb
}

# port budgets count from the mean clock arrival once the tree stands
if {$stage in $tree_stages} {
  set ::clock_tree_built 1
}
source flow/common/read_constraints.tcl

# parasitics
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$stage ne "floorplan"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
source flow/common/$stage.tcl

if {$stage in $stages} {
  write_db $build_dir/$stage.odb
}
