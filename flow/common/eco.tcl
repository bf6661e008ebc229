source flow/common/setup.tcl
source flow/$level/setup.tcl
source flow/common/libraries.tcl
source flow/common/cells.tcl

read_libraries [list $slow_corner $typical_corner $fast_corner]
set_dont_use $layout_dont_use
read_db $::env(A0_DATABASE)
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# the A0 layout as the frozen check's start
write_def $build_dir/start.def

source flow/common/read_constraints.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}
}

# registers under their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [register_name $inst] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: no register $name"
  }
  dict get $registers $name
}

# the inverted output, the only one that the flops have
proc register_output {name} {
  [[register $name] findITerm QN] getNet
}

proc named_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc is_tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}
}

# free spare cells by kind: every logic input still on a tie cell and no gate output in use
set free_spares {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
  if {[string match TIE* $kind]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "D" && ![is_tied [$iterm getNet]]} {
        set free 0
      }
    } elseif {[$iterm isInputSignal] && ![is_tied [$iterm getNet]]} {
      set free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  }
}

# the free spare of a kind nearest to a point, taken for the change being mapped
proc spare {kind point} {
  global free_spares used_spares change
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind is left"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  lappend used_spares [list $change $best]
  $best setDoNotTouch 0
  return $best
}

# mean position of instances and of the drivers of nets
proc point_of {args} {
  set sum_x 0.0
  set sum_y 0.0
  foreach object $args {
    if {[string match *dbNet $object]} {
      set object [[net_driver $object] getInst]
    }
    lassign [inst_center $object] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $args]}] [expr {$sum_y / [llength $args]}]
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  lappend touched $net
  return $net
}

# each named pin leaves its present net, a spare's tie for instance, for the given one
proc wire_pins {inst connections} {
  global touched
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
  }
}

# a net's present driver lets go of it, and a spare's output takes it over
proc redrive {net inst pin} {
  global touched
  [net_driver $net] disconnect
  wire_pins $inst [list $pin $net]
}

# registers, partitions and input ports that a net depends on through logic alone
set support_of {}
proc support {net} {
  global support_of
  if {[dict exists $support_of $net]} {
    return [dict get $support_of $net]
  }
  dict set support_of $net {}
  set found {}
  set driver [net_driver $net]
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
  } elseif {[is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
    lappend found [register_name [$driver getInst]]
  } else {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[support [$iterm getNet]]
      }
    }
  }
  set found [lsort -unique $found]
  dict set support_of $net $found
  return $found
}

# the net nearest to the start, in its fan-in, that depends on exactly the given registers
proc cone_net {start wanted} {
  set wanted [lsort -unique $wanted]
  set queue [list $start]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[support $net] eq $wanted} {
      return $net
    }
    set driver [net_driver $net]
    if {$driver eq "" || [is_register [$driver getInst]]} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  error "eco: nothing in the fan-in of [$start getName] depends on exactly $wanted"
}

# a copy of a net through buffers and inverters, true or inverted, with a load nearest to a
# point, or "" where the tree has none of that polarity
proc nearest_copy {net inverted point} {
  lassign $point x y
  set best ""
  set best_distance 0
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$polarity == $inverted} {
        lassign [inst_center $inst] load_x load_y
        set distance [expr {hypot($load_x - $x, $load_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $polarity
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {1 - $polarity}]
      }
    }
  }
  return $best
}

# the change, with the wires of every net that it touches taken up for the router
set touched {}
set used_spares {}
global_route -start_incremental
source flow/$level/eco.tcl
foreach entry $used_spares {
  if {![is_scan_flop [lindex $entry 1]]} {
    [lindex $entry 1] setDoNotTouch 1
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# detailed route
# the router can stop on a pin that it finds no access to (DRT-1231), on a net that the change did
# not touch, so the wires of the nets that its message names are taken up too and it runs again
set top_layer [lindex [split $signal_layers -] 1]
for {set round 1} {[catch {detailed_route -output_drc $reports/eco_drc.rpt -top_routing_layer $top_layer -verbose 1} message]} {incr round} {
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word {'",.:;()}]
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin] && [set inst [$block findInst $name]] ne "NULL"} {
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL"} {
      lappend stuck $net
    }
  }
  if {$round > 2 || ![string match *DRT-1231* $message] || ![llength $stuck]} {
    error $message
  }
  foreach net [lsort -unique $stuck] {
    puts "eco: wires of [$net getName] taken up after DRT-1231"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set file [open $reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]

# final database, extraction and timing, as the flow's last stage writes them
source flow/common/final.tcl

# spares used, by change
set record [open $reports/eco_spares.txt w]
set counts {}
foreach entry $used_spares {
  lassign $entry name inst
  dict incr counts $name
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lassign [inst_center $inst] x y
  puts $record [format "%s %s %s %.2f %.2f %s" $name [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [join $pins " "]]
}
close $record

# paths through the spares at the slow corner
set outputs {}
foreach entry $used_spares {
  foreach iterm [[lindex $entry 1] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [string map {[ \\[ ] \\]} [[lindex $entry 1] getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -corner $slow_corner -through $outputs -group_path_count 10 \
  -format full_clock_expanded -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner $fast_corner -through $outputs -group_path_count 10 -digits 1 > $reports/eco_hold.rpt

# figures, and the checks that stop the stage
# each change may take at most 30 cells, the size that the respin was planned for
set change_limit 30
set problems {}
set figures [open $reports/eco_figures.txt w]
dict for {name count} $counts {
  puts $figures "change_${name}_cells $count"
  if {$count > $change_limit} {
    lappend problems "change $name takes $count spare cells, more than $change_limit"
  }
}
puts $figures "route_violations $violations"
puts $figures "antenna_violations $antennas"
puts $figures "touched_nets [llength $touched]"

set spare_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $slow_corner -through $outputs] 0] slack]]
puts $figures [format "spare_path_slack_ps %.1f" $spare_slack]
if {$spare_slack < 0} {
  lappend problems [format "a path through the spares misses setup by %.1f ps at %s" [expr {-$spare_slack}] $slow_corner]
}
set spare_hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $fast_corner -through $outputs] 0] slack]]
puts $figures [format "spare_path_hold_ps %.1f" $spare_hold]
if {$spare_hold < 0} {
  lappend problems [format "a path through the spares misses hold by %.1f ps at %s" [expr {-$spare_hold}] $fast_corner]
}
if {[info exists loop_registers]} {
  set ends [get_pins -of_objects [get_cells $loop_registers] -filter "direction == input && name == D"]
  report_checks -path_delay max -corner $slow_corner -to $ends -group_path_count 5 \
    -format full_clock_expanded -digits 1 > $reports/eco_loop.rpt
  set loop_slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $slow_corner -to $ends] 0] slack]]
  puts $figures [format "loop_slack_ps %.1f" $loop_slack]
  if {$loop_slack < 0} {
    lappend problems [format "the credit loop misses setup by %.1f ps at %s" [expr {-$loop_slack}] $slow_corner]
  }
}
close $figures

if {$violations} {
  lappend problems "$violations routing violations, see $reports/eco_drc.rpt"
}
if {$antennas} {
  lappend problems "$antennas antenna violations, see $reports/eco_antenna.rpt"
}
foreach problem $problems {
  puts "eco: $problem"
}

# a failed change keeps its layout under other names, so that make does not take it for the A1 layout
if {[llength $problems]} {
  foreach file {final.odb final.def final.spef} {
    file rename -force $build_dir/$file $build_dir/failed_$file
  }
  error "eco: [llength $problems] checks failed"
}
