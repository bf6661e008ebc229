proc master_of {name} {
  [ord::get_db] findMaster $name
}

# the scan flop of the same threshold as a plain flop, or "" for any other cell
proc scan_twin {master} {
  global plain_flop scan_flop
  if {![regexp "^${plain_flop}_(ASAP7_75t_.*)\$" [$master getName] -> suffix]} {
    return ""
  }
  master_of ${scan_flop}_$suffix
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc port_net {name} {
  global block
  [$block findBTerm $name] getNet
}

proc swap_scan_flops {} {
  global block
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# orders flops into count chains of nearly equal length: bands across the long side of the
# core, each walked as a snake of rows about one band wide
proc order_chains {flops count} {
  global block
  set core [$block getCoreArea]
  set vertical [expr {[$core dy] >= [$core dx]}]
  set placed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    if {$vertical} {
      lappend placed [list $flop $y $x]
    } else {
      lappend placed [list $flop $x $y]
    }
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $placed $first $last]
    if {![llength $band]} {
      lappend chains {}
      continue
    }
    set low [lindex $band 0 1]
    set high [lindex $band end 1]
    set across [expr {$vertical ? [$core dx] : [$core dy]}]
    set rows [expr {max(1, int(ceil(double($high - $low + 1) / max(1, $across / 4))))}]
    set step [expr {double($high - $low + 1) / $rows}]
    set ordered {}
    for {set row 0} {$row < $rows} {incr row} {
      set members {}
      foreach item $band {
        if {int(([lindex $item 1] - $low) / $step) == $row} {
          lappend members $item
        }
      }
      set members [lsort -integer -index 2 $members]
      if {$row % 2} {
        set members [lreverse $members]
      }
      foreach item $members {
        lappend ordered [lindex $item 0]
      }
    }
    lappend chains $ordered
  }
  return $chains
}

# a chain must not end on a synchronizer's first stage, which would make the scan output a
# crossing of its own
proc keep_synchronizer_off_end {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match {*sync.stage1*} [$last getName]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc stitch_chain {chain index} {
  global block
  set from [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $from
    set qn [$flop findITerm QN]
    set from [$qn getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $from
    }
  }

  # the chain ends on an AND gate with scan_en in place of the RTL's tie, so the scan output
  # stays low in functional operation and no path runs to the port there
  set out_net [port_net "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  set tie_net ""
  if {$driver ne ""} {
    set old [$driver getInst]
    set input [$old findITerm A]
    if {$input ne "NULL"} {
      set tie_net [$input getNet]
    }
    odb::dbInst_destroy $old
  }
  set gate [odb::dbInst_create $block [master_of AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm Y] connect $gated
  set box [[lindex $chain end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  # a buffer of its own drives the port, as on every other port
  set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set pin [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$tie_net ne ""} {
    remove_if_unread $tie_net
  }
}

# a tie cell left without loads by the stitching goes with its net
proc remove_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} return
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc std_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    lappend cells $inst
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# one spare cluster at x, y in um: the gates and a scan flop side by side, every input on a tie
# cell, the flop on the ctrl clock and the scan enable so that the tree and the chains take it in
proc make_spare_cluster {index x y} {
  global block spare_cells scan_flop tie_low spare_clock
  set tie [odb::dbInst_create $block [master_of [lindex $tie_low 0]] spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm [lindex $tie_low 1]] connect $low
  set cells [list $tie]
  set number 0
  foreach cell $spare_cells {
    set inst [odb::dbInst_create $block [master_of ${cell}_ASAP7_75t_R] spare_${index}_[string tolower $cell]_$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend cells $inst
    incr number
  }
  set flop [odb::dbInst_create $block [master_of ${scan_flop}_ASAP7_75t_R] spare_${index}_flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect [port_net $spare_clock]
  [$flop findITerm SE] connect [port_net scan_en]
  lappend cells $flop

  set dbu [ord::microns_to_dbu 1.0]
  set at [expr {int($x * $dbu)}]
  foreach inst $cells {
    $inst setLocation $at [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set at [expr {$at + [[$inst getMaster] getWidth]}]
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
}

proc cell_area_of_cluster {} {
  global spare_cells scan_flop tie_low
  set area 0.0
  foreach cell [concat [lindex $tie_low 0] [lmap cell $spare_cells {string cat $cell _ASAP7_75t_R}] ${scan_flop}_ASAP7_75t_R] {
    set master [master_of $cell]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# the point of the rows nearest to x, y, if one lies within reach, in um
proc nearest_row_point {boxes x y reach} {
  set best ""
  set best_distance $reach
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1 - 3.0)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance <= $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# instances of the hardened partitions
proc partition_instances {} {
  global block partitions
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend found $inst
    }
  }
  return $found
}

# late arrival of the rising ctrl_clk edge at a pin, in ps, at the slow corner, or at the one
# corner of a session that reads only one, or "" where it has none
proc clock_arrival {pin} {
  set scene [expr {[info exists ::single_corner] ? {} : [list -scene $::slow_corner]}]
  with_output_to_variable text {
    report_arrival {*}$scene -digits 3 $pin
  }
  if {![regexp {\(ctrl_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# clock pins of the level's own flops, without macros and partitions
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(SDF|DFF)} $reference]} {
      lappend pins $pin
    }
  }
  return $pins
}

# mean, earliest and latest arrival over the level's ctrl_clk flops, in ps
proc register_arrivals {} {
  set sum 0.0
  set count 0
  set earliest ""
  set latest ""
  foreach pin [flop_clock_pins] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$count == 0} {
    error "no ctrl_clk flop has a clock arrival"
  }
  list [expr {$sum / $count}] $earliest $latest $count
}

# the scan input that a net feeds, directly or through the buffers and inverters that repair put in, as
# the flop and the net on which its SI pin sits
proc next_scan_input {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list $inst $net]
      }
      if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# a stitched chain in shift order, as pairs of a flop and the net that its SI pin sits on
proc traced_chain {index} {
  set net [port_net "scan_in\[$index\]"]
  set chain {}
  while {[llength [set found [next_scan_input $net]]]} {
    lappend chain $found
    set net [[[lindex $found 0] findITerm QN] getNet]
  }
  return $chain
}

# clock-aware stitching after the tree: the flops of each leaf clock net shift one after the
# other, so a hop inside a leaf shares its whole clock path and needs no hold buffer, and the
# leaves follow a snake of bands across the core as the first stitching did; the chains keep
# their ports, the buffers that repair put in, and lengths within one flop of each other
proc restitch_by_leaf {clock ports} {
  global block
  set core [$block getCoreArea]
  set vertical [expr {[$core dy] >= [$core dx]}]

  # scan nets of the stitched chains
  set scan_net [dict create]
  set heads {}
  set flops {}
  foreach port $ports {
    set traced [traced_chain $port]
    lappend heads [lindex $traced 0 1]
    set previous ""
    foreach item $traced {
      lassign $item flop net
      if {$previous ne ""} {
        dict set scan_net $previous $net
      }
      set previous $flop
      lappend flops $flop
    }
    set gate [$block findInst "scan_out_gate_$port"]
    dict set scan_net $previous [[$gate findITerm A] getNet]
  }

  set expected 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [clock_root [$inst findITerm CLK]] eq $clock} {
      incr expected
    }
  }
  if {$expected != [llength $flops]} {
    error "scan: $expected flops on $clock, [llength $flops] found on its chains"
  }

  # leaves, placed by the mean of their flops
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set placed {}
  dict for {leaf members} $leaves {
    set along 0.0
    set across 0.0
    foreach flop $members {
      lassign [inst_center $flop] x y
      set along [expr {$along + ($vertical ? $y : $x)}]
      set across [expr {$across + ($vertical ? $x : $y)}]
    }
    set count [llength $members]
    lappend placed [list $members [expr {$along / $count}] [expr {$across / $count}]]
  }
  set placed [lsort -real -index 1 $placed]

  # bands of leaves along the long side, each walked as a snake
  set total [llength $flops]
  set bands [llength $ports]
  set band_size [expr {double($total) / $bands}]
  set across_size [expr {$vertical ? [$core dx] : [$core dy]}]
  set ordered {}
  set taken 0
  set band {}
  set last_point ""
  foreach item [concat $placed [list {}]] {
    if {[llength $item]} {
      lappend band $item
      incr taken [llength [lindex $item 0]]
      set target [expr {[llength $ordered] + $band_size - 0.5 * [llength [lindex $item 0]]}]
      if {$taken < $target} continue
    }
    if {![llength $band]} continue
    set low [lindex $band 0 1]
    set high [lindex $band end 1]
    set rows [expr {max(1, int(ceil(($high - $low + 1) / max(1.0, $across_size / 4))))}]
    set step [expr {($high - $low + 1) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      set members {}
      foreach leaf $band {
        if {min($rows - 1, int(([lindex $leaf 1] - $low) / $step)) == $row} {
          lappend members $leaf
        }
      }
      set members [lsort -real -index 2 $members]
      if {$row % 2} {
        set members [lreverse $members]
      }
      foreach leaf $members {
        set remaining [lindex $leaf 0]
        while {[llength $remaining]} {
          set best 0
          if {$last_point ne ""} {
            set distance ""
            set index 0
            foreach flop $remaining {
              lassign [inst_center $flop] x y
              set here [expr {abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
              if {$distance eq "" || $here < $distance} {
                set distance $here
                set best $index
              }
              incr index
            }
          }
          set flop [lindex $remaining $best]
          set remaining [lreplace $remaining $best $best]
          lappend ordered $flop
          set last_point [inst_center $flop]
        }
      }
    }
    set band {}
  }
  if {[llength $ordered] != $total} {
    error "scan: $total flops on the chains, [llength $ordered] in the new order"
  }

  # equal cuts, each wired from its port's head net to its gate
  set index 0
  foreach port $ports {
    set first [expr {$index * $total / $bands}]
    set last [expr {($index + 1) * $total / $bands - 1}]
    set chain [keep_synchronizer_off_end [lrange $ordered $first $last]]
    set from [lindex $heads $index]
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $from
      set from [dict get $scan_net $flop]
    }
    set input [[$block findInst "scan_out_gate_$port"] findITerm A]
    $input disconnect
    $input connect $from
    puts "clock: chain $port restitched by clock leaf, [llength $chain] flops"
    incr index
  }
}
