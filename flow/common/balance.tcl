# level balance
# the tree builder balances the partitions by their views' earliest and latest insertion, so
# each level's mean register arrival is measured through the views and the early levels are
# delayed by clock buffers toward the latest: a partition at its clock pin, the top's own
# flops at their leaf nets
# the placement estimate is used, which ran 30 to 40 ps behind extraction at every level alike,
# while the estimate on global routes was up to 33 ps off between levels

proc partition_insertion {master} {
  global slow_corner
  set file [open build/$master/${master}_$slow_corner.insertion]
  set mean [lindex [read $file] 0]
  close $file
  return $mean
}

proc level_means {} {
  set means [dict create top [lindex [register_arrivals] 0]]
  foreach inst [partition_instances] {
    set arrival [clock_arrival [get_pins [$inst getName]/ctrl_clk]]
    dict set means [$inst getName] [expr {$arrival + [partition_insertion [[$inst getMaster] getName]]}]
  }
  return $means
}

proc delay_loads {net pins name} {
  global balance_buffer
  insert_buffer -net $net -load_pins $pins -buffer_cell $balance_buffer \
    -buffer_name $name -net_name $name
}

set balance_buffer BUFx4_ASAP7_75t_R
set balance_reach 10.0
set balance_step 40.0
set balance_log [open $build_dir/reports/clock_balance.txt w]

# one correction, in whole buffers of about 40 ps, each only where at least three quarters of
# it is wanted, since the steps are coarse against what the tree leaves
estimate_parasitics -placement
set means [level_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts $balance_log "tree: [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }]"
dict for {name mean} $means {
  set buffers [expr {int(floor(($latest - $mean) / $balance_step + 0.25))}]
  if {$latest - $mean <= $balance_reach || $buffers == 0} continue
  if {$name ne "top"} {
    for {set index 0} {$index < $buffers} {incr index} {
      set pin [[$block findInst $name] findITerm ctrl_clk]
      delay_loads [[$pin getNet] getName] [list $name/ctrl_clk] clock_balance_${name}_$index
    }
    puts $balance_log "$name: $buffers buffers at its clock pin"
    continue
  }

  # the top's flops, one buffer for each leaf net
  set leaves [dict create]
  foreach clock_pin [flop_clock_pins] {
    if {[clock_arrival $clock_pin] eq ""} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  set index 0
  dict for {net pins} $leaves {
    delay_loads $net $pins clock_balance_top_$index
    incr index
  }
  puts $balance_log "top: a buffer on each of its $index leaf nets"
}
detailed_placement
estimate_parasitics -placement
set means [level_means]
puts $balance_log "balanced: [join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }]"
close $balance_log
