set place_density 0.60

# spares
# every cell lies within 20 um of a cluster, and the status register, where the sticky bit of
# stepping A1 lands, has a cluster of its own beside it
set spare_reach 20
set spare_anchors {
  {^u_regs\.status_}
}
set spare_clock ctrl_clk
