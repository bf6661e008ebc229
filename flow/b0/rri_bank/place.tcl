set place_density 0.70

# spares
# the bank has no rule on the distance to a cluster, so the grid follows the area share alone
set spare_reach 0
set spare_anchors {}
set spare_clock ctrl_clk
