# level balance on extraction
# each level's mean register arrival is taken on the extracted routes: a partition's as the arrival
# at its clock pin plus the mean insertion of its view, the top's over its own flops
# a level more than the window before the latest is moved to the middle of the window by the size
# of the buffer that drives its clock, a partition's at its clock pin and the top's at each leaf,
# since sizes from BUFx4 to BUFx24 move an arrival in steps of 7 ps or less at SS; a buffer more
# comes in only where sizing falls short
# BUFx2 and BUFx3 are left out: a BUFx3 at bank 1's pin read 6 ps further from sign-off's
# extraction than the other levels' drivers
# levels inside the window are left alone, since every picosecond that the top's registers move
# later comes off its input ports' budgets

proc partition_insertion {master} {
  global slow_corner
  set file [open build/$master/${master}_$slow_corner.insertion]
  set mean [lindex [read $file] 0]
  close $file
  return $mean
}

proc pins_mean {pins offset} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival [get_pins $pin]]}]
  }
  return [expr {$sum / [llength $pins] + $offset}]
}

proc pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [tcl::mathfunc::max $worst [get_property [get_pins $pin] slew_max_rise]]
  }
  return $worst
}

proc level_means {} {
  set means [dict create top [lindex [register_arrivals] 0]]
  foreach inst [partition_instances] {
    set name [$inst getName]
    dict set means $name [pins_mean [list $name/ctrl_clk] [partition_insertion [[$inst getMaster] getName]]]
  }
  return $means
}

proc format_means {means} {
  join [lmap {name mean} $means {format "%s %.1f" $name $mean}] {, }
}

# the size of one clock driver whose mean lies nearest the target, within the slew bound
proc size_driver {driver pins offset target} {
  global balance_masters balance_slew
  set cell [get_cells [$driver getName]]
  set best [[$driver getMaster] getName]
  set best_mean [pins_mean $pins $offset]
  set menu {}
  foreach master $balance_masters {
    replace_cell $cell $master
    set mean [pins_mean $pins $offset]
    lappend menu [format "%s %.1f" [string map {_ASAP7_75t_R {}} $master] $mean]
    if {[pins_slew [list {*}$pins [$driver getName]/Y]] > $balance_slew} continue
    if {abs($mean - $target) < abs($best_mean - $target)} {
      set best $master
      set best_mean $mean
    }
  }
  replace_cell $cell $best
  return [list $best $best_mean $menu]
}

# a buffer of its own ahead of the pins, where the driver is shared or sizing falls short
# the tree builder marks its nets dont_touch, which insert_buffer refuses
proc add_stage {net pins name} {
  global balance_buffer block
  unset_dont_touch [get_nets $net]
  insert_buffer -net $net -load_pins $pins -buffer_cell $balance_buffer -buffer_name $name -net_name $name
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]]
  $net setDoNotTouch 1
  return [[net_driver $net] getInst]
}

# a buffer that drives these pins alone
proc dedicated {net pins} {
  global block
  set driver [net_driver [$block findNet $net]]
  expr {$driver ne "" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]]
    && [llength [[$block findNet $net] getITerms]] == [llength $pins] + 1}
}

# the drivers ahead of some pins toward the target, with up to two buffers more where sizing
# falls short, every driver on the way sized again after each buffer
proc balance_driver {net pins offset target name} {
  global balance_step block
  set driver [[net_driver [$block findNet $net]] getInst]
  if {![dedicated $net $pins]} {
    set driver [add_stage $net $pins ${name}_0]
  }
  set drivers [list $driver]
  lassign [size_driver $driver $pins $offset $target] master mean menu
  for {set index 1} {$index <= 2 && $target - $mean > $balance_step / 2} {incr index} {
    set driver [add_stage [[[$driver findITerm Y] getNet] getName] $pins ${name}_$index]
    lappend drivers $driver
    foreach round {1 2} {
      foreach stage $drivers {
        lassign [size_driver $stage $pins $offset $target] master mean menu
      }
    }
  }
  set chosen [lmap stage $drivers {string map {_ASAP7_75t_R {}} [[$stage getMaster] getName]}]
  return [list [[lindex $drivers end] getName] [join $chosen " > "] $mean $menu]
}

set balance_masters [lmap size {4 4f 5 6f 8 10 12 12f 16f 24} {format BUFx%s_ASAP7_75t_R $size}]
set balance_buffer BUFx12f_ASAP7_75t_R
set balance_step 6.0
set balance_slew 60.0
set balance_window 20.0
set balance_log [open $build_dir/reports/clock_balance.txt w]

# levels on extraction
# a driver sized for one level changes the load ahead of its neighbours, so the levels are
# measured again after each pass
set means [level_means]
puts $balance_log "extracted: [format_means $means]"
for {set pass 1} {$pass <= 3} {incr pass} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set target [expr {$latest - $balance_window / 2}]
  set early [dict keys [dict filter $means script {name mean} {expr {$mean < $latest - $balance_window}}]]
  puts $balance_log [format "pass %d: latest %.1f, levels before %.1f move to %.1f: %s" \
    $pass $latest [expr {$latest - $balance_window}] $target [expr {[llength $early] ? $early : "none"}]]
  if {![llength $early]} break

  # partitions, at their clock pins
  foreach inst [partition_instances] {
    set name [$inst getName]
    if {$name ni $early} continue
    set pin [$inst findITerm ctrl_clk]
    set offset [partition_insertion [[$inst getMaster] getName]]
    lassign [balance_driver [[$pin getNet] getName] [list $name/ctrl_clk] $offset $target clock_balance_${name}_$pass] \
      driver master mean menu
    puts $balance_log [format "%s: %s %s, %.1f (sizes: %s)" $name $driver $master $mean [join $menu {, }]]
  }

  # the top's flops, leaf by leaf
  if {"top" in $early} {
    set leaves [dict create]
    foreach clock_pin [flop_clock_pins] {
      if {[clock_arrival $clock_pin] eq ""} continue
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
    set sized 0
    set index 0
    dict for {net pins} $leaves {
      if {[dedicated $net $pins]} {
        balance_driver $net $pins 0.0 $target clock_balance_top_${pass}_$index
        incr sized
      }
      incr index
    }
    puts $balance_log "top: $sized of $index leaves sized"
  }
  set means [level_means]
}

set means [level_means]
puts $balance_log "balanced: [format_means $means]"
puts $balance_log [format "spread %.1f" [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]]
close $balance_log
