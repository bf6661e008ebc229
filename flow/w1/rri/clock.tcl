set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 30
# the repack partition's registers sit about 330 ps behind its clock pin at the slow corner and
# the banks' about 180, so the tree is bounded, and the balance that follows the tree delays
# whichever level is still early
set clock_max_skew 30

# nets between the partitions and the port buffers
# the requester pins of the repack partition stand right under the top's requester ports, so the
# net to each port buffer is a few microns long, and repair is kept off it, since its buffers for
# sharper edges at block pins cost the requester outputs 90 ps of their 100 ps in the top
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $iterms] != 2} continue
  set partition_pins 0
  set port_buffers 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      incr partition_pins
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [llength [$other_net getBTerms]]} {
        incr port_buffers
        break
      }
    }
  }
  if {$partition_pins == 1 && $port_buffers == 1} {
    $net setDoNotTouch 1
  }
}

# scan chain ends
# the fab_clk chain of W's top ended on two synchronizer first stages in a row, which the common
# rule, a swap of the last two flops, leaves at the end; here the last flop that is no first stage
# takes the end instead, so that the scan output is no crossing of its own
proc keep_synchronizer_off_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match {*sync.stage1*} [[lindex $chain $index] getName]]} break
  }
  if {$index < 0 || $index == [llength $chain] - 1} {
    return $chain
  }
  set flop [lindex $chain $index]
  return [list {*}[lreplace $chain $index $index] $flop]
}
