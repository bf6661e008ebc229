# pins
# placed once the grid stands, so that the south pins can keep off its M5 straps
# M3 is open in front of the logic column and of the halos beside it, between the stacks
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set between_low [expr {$core_x + [ord::dbu_to_microns [[master_of $sram_master] getWidth]]}]
set between_high [expr {$core_x + $core_width - ($between_low - $core_x)}]

# south pins
# the spine inputs, clock, reset and scan take the 37.9 um south edge. M3 is blocked over the
# stacks, so M3 pins stand only in front of the logic column, on every other track, between M5
# pins on every other track. The data bits that do not fit there stand in front of their own
# column's stack on M5 alone, spread evenly over the tracks that the supply straps leave free,
# and reach the logic over the stack on M5 and M6.
proc bus_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set control_pins [list ctrl_clk rst scan_en {*}[bus_bits scan_in 0 2] {*}[bus_bits scan_out 0 2]]
foreach channel {0 1} {
  lappend control_pins sp_pc${channel}_valid {*}[bus_bits sp_pc${channel}_slot 0 5] \
    {*}[bus_bits sp_pc${channel}_sector 0 2] {*}[bus_bits sp_pc${channel}_check 0 32]
}

# M5 supply straps, by query, which a pin and its wire north keep off by a spacing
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
proc strap_free {x} {
  global strap_spans
  foreach span $strap_spans {
    if {$x + 0.042 > [lindex $span 0] && $x - 0.042 < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}
proc free_tracks {layer low high step} {
  global block
  set points {}
  set index 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set x [ord::dbu_to_microns $x]
    if {$x < $low || $x > $high} continue
    if {[$layer getName] eq "M5" && ![strap_free $x]} continue
    if {$index % $step == 0} {
      lappend points $x
    }
    incr index
  }
  return $points
}
proc spread {points count} {
  if {$count > [llength $points]} {
    error "floorplan: $count pins for [llength $points] free tracks"
  }
  set step [expr {double([llength $points]) / max($count, 1)}]
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $points [expr {int($index * $step)}]]
  }
  return $chosen
}
set tech [[ord::get_db] getTech]
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
set front {}
foreach x [free_tracks $m3 [expr {$between_low + 0.2}] [expr {$between_high - 0.2}] 2] {
  lappend front [list $x M3]
}
foreach x [free_tracks $m5 [expr {$between_low + 0.2}] [expr {$between_high - 0.2}] 2] {
  lappend front [list $x M5]
}
set front [lsort -real -index 0 $front]

# in front of the logic, west to east: data of column 0, control, data of column 1
set data_front [expr {([llength $front] - [llength $control_pins]) / 2}]
set data_stack [expr {256 - $data_front}]
set west_stack [spread [free_tracks $m5 [expr {$core_x + 0.2}] [expr {$between_low - 0.2}] 1] $data_stack]
set east_stack [spread [free_tracks $m5 [expr {$between_high + 0.2}] [expr {$core_x + $core_width - 0.2}] 1] $data_stack]
set order [list {*}[bus_bits sp_pc0_data 0 256] {*}$control_pins {*}[lreverse [bus_bits sp_pc1_data 0 256]]]
set slots [list {*}[lmap x $west_stack {list $x M5}] {*}[lrange $front 0 [expr {[llength $order] - 2 * $data_stack - 1}]] \
  {*}[lmap x $east_stack {list $x M5}]]
if {[llength $slots] != [llength $order]} {
  error "floorplan: [llength $slots] south slots for [llength $order] pins"
}
puts "floorplan: [llength $order] south pins, [expr {[llength $order] - 2 * $data_stack}] in front of the logic, $data_stack in front of each stack"

# the shapes of A0's pins on these layers
set pin_sizes {M3 {0.018 0.037} M5 {0.024 0.084}}
foreach name $order slot $slots {
  lassign $slot x layer_name
  set size [dict get $pin_sizes $layer_name]
  place_pin -pin_name $name -layer $layer_name -location [list $x [expr {[lindex $size 1] / 2}]] -pin_size $size
}

# north pins
# the beats, staging credits, release and events, in this order from west to east on M5, spread
# evenly over the tracks that the straps leave free; the repack partition takes each bank's
# beats and credits at the same places, so the wires cross the channel straight
set north_pins [list bk_valid {*}[bus_bits bk_slot 0 5] {*}[bus_bits bk_sector 0 2] {*}[bus_bits bk_status 0 2] \
  {*}[bus_bits bk_data 0 256] {*}[bus_bits stg_free 0 4] rel_valid {*}[bus_bits rel_slot 0 5] ev_corr ev_uncorr \
  {*}[bus_bits ev_dup 0 2]]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set size [dict get $pin_sizes M5]
set north_tracks [spread [free_tracks $m5 0.2 [expr {[ord::dbu_to_microns [$die xMax]] - 0.2}] 1] [llength $north_pins]]
foreach name $north_pins x $north_tracks {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_top - [lindex $size 1] / 2}]] -pin_size $size
}
puts "floorplan: [llength $north_pins] north pins on M5"
