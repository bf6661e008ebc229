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
set bank_pairs {{u_bank0 u_bank1} {u_bank2 u_bank3}}
set partition_nets {}
set pair_nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] < 2} continue
  set blocks {}
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend blocks [[$iterm getInst] getName]
    }
  }
  if {[llength $blocks] == [llength $iterms]} {
    lappend partition_nets $net
  } elseif {[llength $blocks] == 2 && [llength $iterms] == 3 && [lsort -unique $blocks] in $bank_pairs} {
    lappend pair_nets $net
  }
}
foreach net $partition_nets {
  $net setDoNotTouch 1
}
puts "place: [llength $partition_nets] nets between partitions kept from repair"

# distribution
# each pair of banks has its own copy of every launch register, and the copy's wire runs to the
# same pin of its two banks, 43.2 um apart. The copy, its output inverter and a buffer for the
# two pins are held to a band of the strip under the pair, as W's pair buffers are, so that only
# the trunk into the two copies spans the strip. The trunk gets a buffer that the placer places,
# and repair keeps off both.
set spine_buffer BUFx12f_ASAP7_75t_R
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
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# copies and pair buffers
set copies {}
foreach net $pair_nets {
  set pins {}
  set x_sum 0
  set y_low ""
  set pair ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lassign [pin_center $iterm] x y
    lappend pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set x_sum [expr {$x_sum + $x}]
    set y_low [expr {$y_low eq "" ? $y : min($y_low, $y)}]
    foreach candidate $bank_pairs {
      if {[$inst getName] in $candidate} {
        set pair $candidate
      }
    }
  }
  set group [lindex $pair_groups [lsearch -exact $bank_pairs $pair]]
  set x [expr {double($x_sum) / [llength $pins] / $dbu}]
  set y [expr {double($y_low) / $dbu - $spine_band / 2}]

  set driver [[driver_of $net] getInst]
  set cells [list $driver]
  if {![[$driver getMaster] isSequential]} {
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "place: [$net getName] is driven by [$driver getName], which is no copy of a launch register"
    }
    set flop [[driver_of [$input getNet]] getInst]
    if {![[$flop getMaster] isSequential]} {
      error "place: [$net getName] has no launch register behind [$driver getName]"
    }
    lappend cells $flop
  } else {
    set flop $driver
  }
  foreach cell $cells {
    $group addInst $cell
  }
  lappend copies $flop

  set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $spine_buffer -location [list $x $y] \
    -buffer_name spine_pair -net_name spine_pair]
  $group addInst [$block findInst [get_full_name $buffer]]
  hold_buffer $buffer
}

# trunks
# the two copies of a launch register share the net into their D pins
set trunks [dict create]
foreach flop $copies {
  set net [[$flop findITerm D] getNet]
  dict lappend trunks [$net getName] [string map {[ \\[ ] \\]} "[$flop getName]/D"]
}
set roots 0
dict for {name pins} $trunks {
  if {[llength $pins] != 2} {
    error "place: the trunk $name feeds [llength $pins] copies, not two"
  }
  set root [hold_buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $spine_buffer \
    -buffer_name spine_root -net_name spine_root]]

  # the new buffer joins the group of its first load, which would hold every root in one band
  set group [$root getGroup]
  if {$group ne "NULL"} {
    $group removeInst $root
  }
  incr roots
}
puts "place: [llength $pair_nets] copies of launch registers in the pair bands, $roots trunks with a buffer"
