# hold cells on input ports beyond what the extracted wires ask for
# the top's DFI inputs take their hold cells in the clock stage, timed on estimated wires against
# the tree before the level balance; on the routed and extracted top those cells left 20 to 45 ps
# of hold slack at FF above what the check asks for, two to three cells on each of the 532 inputs
# (run 013). On each input port that matches a pattern, each hold cell between the port and its
# register, or the partition pin that it feeds, is taken out, from the register back, while the
# hold slack there less the cell's delay at the fast corner stays above the pattern's margin, and
# otherwise made the smallest hold cell that keeps the slack above it. Setup only gains.

# the chain of single-load cells from an input port to its register: the cells, and the register's
# data pin, or "" where the port fans out first
proc port_chain {port} {
  set cells {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return [list $cells "[$inst getName]/[[$load getMTerm] getName]"]
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL"} break
    lappend cells $inst
    set net [$output getNet]
  }
  return [list $cells ""]
}

# the larger of the rising and falling delays of a cell from A to Y, at the fastest corner loaded
proc fast_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

proc trim_port_hold {pattern margin} {
  global block hold_cells
  set removed 0
  set resized 0
  set ports 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || ![string match $pattern [$port getName]]} continue
    lassign [port_chain $port] cells endpoint
    if {$endpoint eq ""} continue
    incr ports
    set endpoint [get_pins $endpoint]
    foreach inst [lreverse $cells] {
      set name [$inst getName]
      if {![string match hold* $name]} continue
      set slack [get_property $endpoint slack_min]
      if {$slack - [fast_delay $name] >= $margin} {
        remove_buffers [list $name]
        incr removed
        continue
      }
      # the smallest hold cell that keeps the margin, where one is smaller than the cell there
      set original [[$inst getMaster] getName]
      if {[lsearch -exact $hold_cells $original] <= 0} continue
      set kept $original
      foreach cell [lrange $hold_cells 0 [expr {[lsearch -exact $hold_cells $original] - 1}]] {
        replace_cell $name $cell
        if {[get_property $endpoint slack_min] >= $margin} {
          set kept $cell
          break
        }
      }
      replace_cell $name $kept
      if {$kept ne $original} {
        incr resized
      }
    }
  }
  puts [format "hold trim: %d hold cells taken off and %d made smaller on %d inputs matching %s, margin %.1f ps" \
    $removed $resized $ports $pattern $margin]
}
