set place_density 0.60

# spares
# every cell lies within 20 um of a cluster, and the status register, where the sticky bit of
# stepping A1 lands, has a cluster of its own beside it
set spare_reach 20
set spare_anchors {
  {^u_regs\.status_}
}
set spare_clock ctrl_clk
# the planned count of clusters is spread over points every 2 um along the rows, which lie in the
# strips and the spine between the partitions, and every such point is then within reach too, so
# that a cell that repair adds later is; a grid over the core put most of its clusters on the
# partitions, and the clusters that the reach then added took the count to 58 or 59, 2.99% and
# 3.12% of the final cell area against the specification's 3% (runs 012 and 013)
set spare_row_step 2.0

# nets between partitions
# the lower banks' beats cross the upper banks on M7, where no cell can stand, so a net that joins
# partitions alone keeps its straight route: a long one gets a buffer in the channel beside its
# driver's pin, because the banks' output drivers are too weak for 160 um of wire, and another
# beside each load pin, because the edge at the far end of that wire still broke the repack
# partition's input slew limits, and repair adds no other, since it would place them in the spine
# and pull the wires through it
set partition_buffer BUFx8_ASAP7_75t_R
set load_buffer BUFx4_ASAP7_75t_R
set partition_net_reach 50.0
set partition_buffer_room 6.0

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set partition_nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] < 2} continue
  set between 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between 0
      break
    }
  }
  if {$between} {
    lappend partition_nets $net
  }
}

set dbu [ord::microns_to_dbu 1.0]
set reach [expr {$partition_net_reach * $dbu}]
set room [expr {int($partition_buffer_room * $dbu)}]
set buffers {}
foreach net $partition_nets {
  $net setDoNotTouch 1
  set driver [net_driver $net]
  lassign [pin_center $driver] x y
  set far 0
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] load_x load_y
    set far [expr {max($far, hypot($load_x - $x, $load_y - $y))}]
  }
  if {$far <= $reach} continue
  $net setDoNotTouch 0
  set buffer [insert_buffer -net [$net getName] -buffer_cell $partition_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name partition_buffer -net_name partition_net]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  dict lappend buffers [[$driver getInst] getName] [list $buffer [$driver getBBox]]

  set long_net [[$buffer findITerm Y] getNet]
  foreach iterm [$long_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $buffer} continue
    set name [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box [$iterm getBBox]
    set repeater [insert_buffer -load_pins [get_pins $name] -buffer_cell $load_buffer \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name partition_buffer -net_name partition_net]
    set repeater [$block findInst [get_full_name $repeater]]
    $repeater setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
    dict lappend buffers [$inst getName] [list $repeater $box]
  }
  $long_net setDoNotTouch 1
  [[$buffer findITerm A] getNet] setDoNotTouch 1
}

# the buffers at each partition are held to the rows next to the pins they serve
dict for {name members} $buffers {
  set x0 [tcl::mathfunc::min {*}[lmap member $members {[lindex $member 1] xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap member $members {[lindex $member 1] yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap member $members {[lindex $member 1] xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap member $members {[lindex $member 1] yMax}]]
  set region [odb::dbRegion_create $block ${name}_buffers]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$x0 - $room}] [expr {$y0 - $room}] [expr {$x1 + $room}] [expr {$y1 + $room}]
  set group [odb::dbGroup_create $region ${name}_buffers]
  foreach member $members {
    $group addInst [lindex $member 0]
  }
  puts "place: [llength $members] nets from $name buffered beside its pins"
}
puts "place: [llength $partition_nets] nets between partitions kept from repair"
