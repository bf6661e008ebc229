# pins
# placed once the grid stands, so that the south pins can keep off its M5 straps

# south pins
# each bank's beats and staging credits stand over the bank's own pins, which the bank's abstract
# gives, at the bank's place in the top's row, on the nearest M5 track that no strap or other pin
# takes
source flow/common/row.tcl
set lef [open build/rri_bank/rri_bank.lef]
set bank_pins [dict create]
set name ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} continue
  if {[regexp {^\s*END (\S+)} $line -> ended] && $ended eq $name} {
    set name ""
    continue
  }
  if {$name ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
    dict set bank_pins $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
}
close $lef
if {![dict exists $bank_pins bk_valid]} {
  error "pins: build/rri_bank/rri_bank.lef holds no bank pins"
}

set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      lappend strap_spans [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]]]
    }
  }
}
set taken [dict create]
proc track_free {x} {
  global strap_spans taken
  if {[dict exists $taken [format %.3f $x]]} {
    return 0
  }
  foreach span $strap_spans {
    if {$x + 0.042 > [lindex $span 0] && $x - 0.042 < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set tracks [lmap x [[$block findTrackGrid $m5] getGridX] {ord::dbu_to_microns $x}]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set first [lindex $tracks 0]
set size {0.024 0.084}
set moved 0
foreach bank {0 1 2 3} {
  set offset [expr {[row_bank_x $bank] - $row_repack_x}]
  dict for {bank_pin point} $bank_pins {
    if {[regexp {^bk_(.*)$} $bank_pin -> rest]} {
      set name bank${bank}_$rest
    } elseif {[regexp {^stg_free(.*)$} $bank_pin -> rest]} {
      set name bank${bank}_stg_free$rest
    } else {
      continue
    }
    set wanted [expr {[lindex $point 0] + $offset}]
    set index [expr {round(($wanted - $first) / $pitch)}]
    set x ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      set candidate [expr {$first + ($index + $step) * $pitch}]
      if {[track_free $candidate]} {
        set x $candidate
        break
      }
    }
    if {$x eq ""} {
      error "pins: no free M5 track within 6 of $name at $wanted um"
    }
    if {abs($x - $wanted) > 0.03} {
      incr moved
    }
    dict set taken [format %.3f $x] 1
    place_pin -pin_name $name -layer M5 -location [list $x [expr {[lindex $size 1] / 2}]] -pin_size $size
  }
}
puts "pins: [dict size $taken] south pins over the banks' pins, $moved of them a track or more aside"

# the clock pin stands in the middle of the south edge, over the channel between banks 1 and 2,
# where the top's tree reaches it from the south strip and from which the partition's tree is
# shortest to both ends of its width; each requester port takes its own quarter of the north
# edge, west to east in port order
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names ctrl_clk -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set quarter [expr {$die_width / 4}]
proc ports_named {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
foreach port {0 1 2 3} {
  set low [expr {$port * $quarter}]
  set_io_pin_constraint -pin_names [ports_named "^req${port}_"] -region top:$low-[expr {$low + $quarter}]
}
set_io_pin_constraint -pin_names [ports_named {^(rst|scan_|credit_)}] -region left:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 1 -min_distance_in_tracks
