# settings of the layout's own stepping, whose common files replace those of flow/common
set flow_dir $::env(FLOW_DIR)
proc common_file {name} {
  global flow_dir
  if {[file exists $flow_dir/common/$name]} {
    return $flow_dir/common/$name
  }
  return flow/common/$name
}

source [common_file setup.tcl]
source $flow_dir/$level/setup.tcl

# the layout of one stepping, and the folder that takes the views until make moves them
set layout_dir $::env(LAYOUT_DIR)
set work_dir $::env(HANDOFF_WORK)

# the top is timed with its partitions' views of the same stepping, so the flow's copies stay unread
set views_dir $::env(PARTITION_VIEWS)
set level_partitions [expr {$level eq "rri" ? $partitions : {}}]
set partitions {}
source [common_file libraries.tcl]

proc read_partition_views {corners} {
  global level_partitions views_dir
  set several [expr {[llength $corners] > 1}]
  foreach corner $corners {
    set which [expr {$several ? [list -corner $corner] : {}}]
    foreach partition $level_partitions {
      read_liberty {*}$which $views_dir/$partition/${partition}_$corner.lib
    }
  }
}

if {$stage eq "views"} {
  set corner $::env(CORNER)
  read_libraries $corner
  read_partition_views $corner
  read_db $layout_dir/final.odb
  read_spef $layout_dir/final.spef

  # functional constraints without driving cells and with scan_en free, as for the flow's views
  set source [open constraints/${level}_func.sdc]
  set lines [split [read $source] \n]
  close $source
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis .*scan_en}]
  set views_sdc $work_dir/views_$corner.sdc
  set target [open $views_sdc w]
  puts $target [join $lines \n]
  close $target
  set ::clock_tree_built 1
  read_sdc $views_sdc

  write_timing_model -library_name ${level}_$corner -cell_name $level $work_dir/${level}_$corner.lib
  if {[info exists ::env(WRITE_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $work_dir/$level.lef
  }
  exit
}

if {$stage eq "sdc"} {
  set mode $::env(MODE)
  set corners [list $slow_corner $typical_corner $fast_corner]
  read_libraries $corners
  read_partition_views $corners
  read_db $layout_dir/final.odb
  foreach corner $corners {
    read_spef -corner $corner $layout_dir/final.spef
  }

  # the port budgets count from the mean clock arrival of the routed tree, as at sign-off
  set ::clock_tree_built 1
  read_sdc constraints/${level}_$mode.sdc
  write_sdc $work_dir/${level}_$mode.sdc
  exit
}

error "handoff: no step $stage"
