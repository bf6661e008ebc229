# clock-aware stitching after the tree, as the flow's own, with the leaves in the order of a walk
# of the clock tree in place of the snake of bands. a hop between leaves then joins two leaves
# that share their clock path down to the last buffers, where the snake often joined leaves of
# different gated branches, and every such hop took hold cells for the derates on the unshared
# part of the path.
proc restitch_by_leaf {clock ports} {
  global block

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

  # leaves in the order of a walk of the clock tree, so that neighbouring leaves share all of their
  # clock path but the last buffers and the derates on it leave little to repair
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set walked {}
  dict for {net members} $leaves {
    set path {}
    set seen 0
    while {$net ne "NULL" && $seen < 64} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} break
      set path [linsert $path 0 [$source getName]]
      set net "NULL"
      foreach iterm [$source getITerms] {
        if {[[$iterm getMTerm] getName] in {A CLK}} {
          set net [$iterm getNet]
          break
        }
      }
      incr seen
    }
    lappend walked [list $members $path]
  }
  set walked [lsort -index 1 $walked]

  set total [llength $flops]
  set bands [llength $ports]
  set ordered {}
  set last_point ""
  foreach leaf $walked {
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
    puts "clock: chain $port restitched in the order of the clock tree, [llength $chain] flops"
    incr index
  }
}
