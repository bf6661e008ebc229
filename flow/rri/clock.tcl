set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 20
set clock_cluster_diameter 30
# before routing, hold is repaired only where it misses by more than 25 ps, because the estimated
# clock puts the top's registers up to 25 ps apart from the repack partition's in either direction
# against extraction, and the buffers for those estimated misses cost the requester outputs and
# credit inputs their setup budget; the routed repair on extracted wires keeps its own margin
set hold_margin -25

# the repack partition's registers sit about 340 ps behind its clock pin at the slow corner and
# the banks' about 180, so without a bound the tree leaves the top's registers 60 ps ahead of
# the repack partition's and the requester outputs miss their budget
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
