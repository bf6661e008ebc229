# level balance on extraction, at the slow and the fast corner together
# the levels' means drift apart between the corners (the repack partition's by about 26 ps
# against the top's from SS to FF in B0), so a level is early when it lies more than the window
# before the latest level at either corner, and its clock driver is sized for the least of the
# larger distance from the middle of the window at the two corners
# a partition's driver is the buffer at its clock pin, and the top's are the leaf buffers of its
# flops; a buffer more comes in only where sizing falls short
# BUFx2 and BUFx3 are left out: a BUFx3 at bank 1's pin read 6 ps further from sign-off's
# extraction than the other levels' drivers

source flow/common/levels.tcl

proc pins_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [tcl::mathfunc::max $worst [get_property [get_pins $pin] slew_max_rise]]
  }
  return $worst
}

# the larger distance from the targets at the balance's corners
proc balance_cost {pins offsets targets} {
  set cost 0.0
  set means {}
  dict for {corner target} $targets {
    set mean [pins_mean_at $pins [dict get $offsets $corner] $corner]
    lappend means $mean
    set cost [expr {max($cost, abs($mean - $target))}]
  }
  list $cost $means
}

# the size of one clock driver with the least cost, within the slew bound
proc size_driver {driver pins offsets targets} {
  global balance_masters balance_slew
  set cell [get_cells [$driver getName]]
  set best [[$driver getMaster] getName]
  lassign [balance_cost $pins $offsets $targets] best_cost best_means
  set menu {}
  foreach master $balance_masters {
    replace_cell $cell $master
    lassign [balance_cost $pins $offsets $targets] cost means
    lappend menu [format "%s %s" [string map {_ASAP7_75t_R {}} $master] [join [lmap mean $means {format %.1f $mean}] /]]
    if {[pins_slew [list {*}$pins [$driver getName]/Y]] > $balance_slew} continue
    if {$cost < $best_cost} {
      set best $master
      set best_cost $cost
      set best_means $means
    }
  }
  replace_cell $cell $best
  return [list $best $best_cost $best_means $menu]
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

# the drivers ahead of some pins toward the targets, with up to two buffers more where sizing
# leaves the level later than a step short of them, every driver on the way sized again after
# each buffer
proc balance_driver {net pins offsets targets name} {
  global balance_step block
  set driver [[net_driver [$block findNet $net]] getInst]
  if {![dedicated $net $pins]} {
    set driver [add_stage $net $pins ${name}_0]
  }
  set drivers [list $driver]
  lassign [size_driver $driver $pins $offsets $targets] master cost means menu
  for {set index 1} {$index <= 2 && $cost > $balance_step / 2
      && [lindex $means 0] < [lindex [dict values $targets] 0]} {incr index} {
    set driver [add_stage [[[$driver findITerm Y] getNet] getName] $pins ${name}_$index]
    lappend drivers $driver
    foreach round {1 2} {
      foreach stage $drivers {
        lassign [size_driver $stage $pins $offsets $targets] master cost means menu
      }
    }
  }
  set chosen [lmap stage $drivers {string map {_ASAP7_75t_R {}} [[$stage getMaster] getName]}]
  return [list [[lindex $drivers end] getName] [join $chosen " > "] $means $menu]
}

set balance_masters [lmap size {4 4f 5 6f 8 10 12 12f 16f 24} {format BUFx%s_ASAP7_75t_R $size}]
set balance_buffer BUFx12f_ASAP7_75t_R
set balance_step 6.0
set balance_slew 60.0
set balance_window 20.0
set balance_corners [list $slow_corner $fast_corner]
set balance_log [open $build_dir/reports/clock_balance_$stage.txt w]

# levels on extraction
# a driver sized for one level changes the load ahead of its neighbours, so the levels are
# measured again after each pass
proc corner_means {} {
  global balance_corners
  set means [dict create]
  foreach corner $balance_corners {
    dict set means $corner [level_means_at $corner]
  }
  return $means
}
set means [corner_means]
foreach corner $balance_corners {
  puts $balance_log "extracted $corner: [format_means [dict get $means $corner]]"
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set targets [dict create]
  set early {}
  foreach corner $balance_corners {
    set corner_means [dict get $means $corner]
    set latest [tcl::mathfunc::max {*}[dict values $corner_means]]
    dict set targets $corner [expr {$latest - $balance_window / 2}]
    dict for {name mean} $corner_means {
      if {$mean < $latest - $balance_window && $name ni $early} {
        lappend early $name
      }
    }
  }
  puts $balance_log [format "pass %d: targets %s, early: %s" $pass \
    [join [lmap {corner target} $targets {format "%s %.1f" $corner $target}] ", "] [expr {[llength $early] ? $early : "none"}]]
  if {![llength $early]} break

  # partitions, at their clock pins
  foreach inst [partition_instances] {
    set name [$inst getName]
    if {$name ni $early} continue
    set pin [$inst findITerm ctrl_clk]
    set offsets [dict create]
    foreach corner $balance_corners {
      dict set offsets $corner [partition_insertion [[$inst getMaster] getName] $corner]
    }
    lassign [balance_driver [[$pin getNet] getName] [list $name/ctrl_clk] $offsets $targets clock_balance_${stage}_${name}_$pass] \
      driver master means menu
    puts $balance_log [format "%s: %s %s, %s (sizes: %s)" $name $driver $master \
      [join [lmap mean $means {format %.1f $mean}] /] [join $menu {, }]]
  }

  # the top's flops, leaf by leaf
  if {"top" in $early} {
    set leaves [dict create]
    foreach clock_pin [flop_clock_pins] {
      if {[arrival_at $clock_pin $slow_corner] eq ""} continue
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
    }
    set offsets [dict create]
    foreach corner $balance_corners {
      dict set offsets $corner 0.0
    }
    set sized 0
    set index 0
    dict for {net pins} $leaves {
      if {[dedicated $net $pins]} {
        balance_driver $net $pins $offsets $targets clock_balance_${stage}_top_${pass}_$index
        incr sized
      }
      incr index
    }
    puts $balance_log "top: $sized of $index leaves sized"
  }
  set means [corner_means]
}

foreach corner $balance_corners {
  set corner_means [dict get $means $corner]
  puts $balance_log [format "balanced %s: %s, spread %.1f" $corner [format_means $corner_means] [means_spread $corner_means]]
}
close $balance_log
