set place_density 0.60
set port_buffers pin

# spares
# every cell lies within 20 um of a cluster, and the status register, where the sticky bit of
# stepping A1 lands, has a cluster of its own beside it
set spare_reach 20
set spare_anchors {
  {^u_regs\.status_}
}
set spare_clock ctrl_clk
# the planned count of clusters is spread over points every 2 um along the rows, which lie in the
# strips and the channels between the partitions, and every such point is then within reach too, so
# that a cell that repair adds later is; a grid over the core put most of its clusters on the
# partitions, and the clusters that the reach then added took the count to 58 or 59, 2.99% and
# 3.12% of the final cell area against the specification's 3% (runs 012 and 013)
set spare_row_step 2.0

# nets between partitions
# each bank's beats and staging credits cross the channel to the repack partition's pins right
# above them, so a net that joins partitions alone keeps its straight route and repair is kept
# off it
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set partition_nets {}
set spine_nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] < 2} continue
  set blocks 0
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr blocks
    }
  }
  if {$blocks == [llength $iterms]} {
    lappend partition_nets $net
  } elseif {$blocks == [llength $iterms] - 1 && $blocks >= 4} {
    lappend spine_nets $net
  }
}
foreach net $partition_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $partition_nets] nets between partitions kept from repair"

# distribution
# each spine wire runs from its launch register to the same pin of the four banks, 43.2 um apart
# along their south edges, through a buffer tree of its own that repair keeps off: a buffer that
# the placer places, and under it one buffer for each pair of neighbouring banks, held to a band
# of the strip under its two banks. With the launch register alone on the wire, repair on the
# global routes put 4,180 buffers at the foot of the banks, where the strip overflowed; one buffer
# for all four banks left 489 bank pins over their slew limit at SS; and repair on the wires into
# the pair buffers added more than 6,000 buffers
set spine_buffer BUFx12f_ASAP7_75t_R
set bank_pairs {{u_bank0 u_bank1} {u_bank2 u_bank3}}
set spine_band 14.0
set dbu [ord::microns_to_dbu 1.0]
set pair_groups {}
foreach pair $bank_pairs {
  set west [[$block findInst [lindex $pair 0]] getBBox]
  set east [[$block findInst [lindex $pair 1]] getBBox]
  set name [join $pair _]_spine
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$west xMin] [expr {[$west yMin] - int($spine_band * $dbu)}] [$east xMax] [$west yMin]
  lappend pair_groups [odb::dbGroup_create $region $name]
}
proc hold_buffer {buffer} {
  global block
  set buffer [$block findInst [get_full_name $buffer]]
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  $buffer setDoNotTouch 1
  return $buffer
}
foreach net $spine_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend loads [list [$inst getName] [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"] \
        {*}[pin_center $iterm]]
    }
  }
  set root [insert_buffer -load_pins [get_pins [lmap load $loads {lindex $load 1}]] -buffer_cell $spine_buffer \
    -buffer_name spine_root -net_name spine_root]
  set held [list $root]
  foreach pair $bank_pairs group $pair_groups {
    set pins {}
    set x_sum 0
    set y_low ""
    foreach load $loads {
      lassign $load inst pin x y
      if {$inst ni $pair} continue
      lappend pins $pin
      set x_sum [expr {$x_sum + $x}]
      set y_low [expr {$y_low eq "" ? $y : min($y_low, $y)}]
    }
    set x [expr {double($x_sum) / [llength $pins] / $dbu}]
    set y [expr {double($y_low) / $dbu - $spine_band / 2}]
    set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $spine_buffer -location [list $x $y] \
      -buffer_name spine_pair -net_name spine_pair]
    $group addInst [$block findInst [get_full_name $buffer]]
    lappend held $buffer
  }
  foreach buffer $held {
    hold_buffer $buffer
  }
}
puts "place: [llength $spine_nets] spine wires driven by a buffer and a buffer for each pair of banks"
