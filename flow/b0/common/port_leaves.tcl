# port registers: those that an input port reaches and those that reach an output port, the scan
# and clock ports left out
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {ctrl_clk scan_en}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

# the clock buffer that drives a register, through a clock gate where one stands between
proc leaf_buffer {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      return $driver
    }
    if {![string match ICG* $master]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# each leaf buffer that drives port registers further than bound ps from the mean arrival at the
# slow corner becomes the strongest clock buffer that brings its earliest and latest port
# registers within the bound, or stays where none does
proc balance_port_leaves {bound} {
  global block clock_buffers
  lassign [register_arrivals] mean
  # the layout escapes the brackets in its names, the timer's names don't
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
  }
  set leaves [dict create]
  dict for {name -} [port_registers] {
    if {![dict exists $insts $name]} {
      error "port register $name not found in the layout"
    }
    set inst [dict get $insts $name]
    set buffer [leaf_buffer $inst]
    if {$buffer ne ""} {
      dict lappend leaves [$buffer getName] [$inst getName]/CLK
    }
  }
  set swapped 0
  dict for {buffer pins} $leaves {
    set window [port_window $pins $mean]
    lassign $window early late
    if {$early >= -$bound && $late <= $bound} continue
    set original [[[$block findInst $buffer] getMaster] getName]
    set kept $original
    # the clock buffers from the strongest down, each weaker one later
    foreach cell [lreverse $clock_buffers] {
      if {$cell eq $original} continue
      replace_cell $buffer $cell
      lassign [port_window $pins $mean] early late
      if {$early >= -$bound && $late <= $bound} {
        set kept $cell
        break
      }
    }
    replace_cell $buffer $kept
    lassign [port_window $pins $mean] early late
    puts [format "port leaf %s: %s to %s, port registers %.1f to %.1f ps from the mean" \
      $buffer $original $kept $early $late]
    if {$kept ne $original} {
      incr swapped
    }
  }
  puts "port leaves swapped: $swapped of [dict size $leaves]"
}

proc port_window {pins mean} {
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [clock_arrival [get_pins $pin]]
    if {$arrival eq ""} continue
    set offset [expr {$arrival - $mean}]
    if {$early eq "" || $offset < $early} {
      set early $offset
    }
    if {$late eq "" || $offset > $late} {
      set late $offset
    }
  }
  if {$early eq ""} {
    error "no arrival at the port registers [lindex $pins 0] and others"
  }
  list $early $late
}
