# pins at W's places
# each pin takes the edge, layer and centre of W's pin order, with the shape of W's pins on that
# layer across and into the edge in database units, so that W1 keeps W's abstract
set pin_shapes {M4 {24 84} M5 {24 84}}
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set order [open $pin_order]
set placed 0
foreach line [split [read $order] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
  lassign [split $line ,] name edge layer_name index position
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: $name of $pin_order is no port of $level"
  }
  if {![dict exists $pin_shapes $layer_name]} {
    error "pins: $name is on $layer_name, which has no pin shape here"
  }
  lassign [dict get $pin_shapes $layer_name] across into
  set low [expr {[ord::microns_to_dbu $position] - $across / 2}]
  set high [expr {$low + $across}]
  switch $edge {
    south { set box [list $low [$die yMin] $high [expr {[$die yMin] + $into}]] }
    north { set box [list $low [expr {[$die yMax] - $into}] $high [$die yMax]] }
    west { set box [list [$die xMin] $low [expr {[$die xMin] + $into}] $high] }
    east { set box [list [expr {[$die xMax] - $into}] $low [$die xMax] $high] }
    default { error "pins: $name has no edge $edge" }
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] {*}$box
  $pin setPlacementStatus PLACED
  incr placed
}
close $order

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pins: $pin_order places $placed pins, and $level has $signal_ports signal ports"
}
puts "pins: $placed placed at W's places"
