set corner $::env(CORNER)
read_libraries $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# constraints without driving cells, which the timing model would fold into every arc, and
# with scan_en free, so that the scan ports keep their arcs for the top in either mode
set source [open constraints/${level}_func.sdc]
set lines [split [read $source] \n]
close $source
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
set lines [lsearch -all -inline -not -regexp $lines {^\s*set_case_analysis .*scan_en}]
set target [open $build_dir/views_$corner.sdc w]
puts $target [join $lines \n]
close $target
set ::clock_tree_built 1
read_sdc $build_dir/views_$corner.sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib

if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# insertion of the level's registers behind its clock pin, which the top balances against
set_propagated_clock [all_clocks]
set single_corner 1
lassign [register_arrivals] mean earliest latest count
set insertion [open $build_dir/${level}_$corner.insertion w]
puts $insertion [format "%.1f %.1f %.1f %d" $mean $earliest $latest $count]
close $insertion
