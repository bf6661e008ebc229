set place_density 0.70

# the 599 south pins share 37.9 um, and port buffers moved next to them filled the lowest rows
# of the logic column, so the placer places them with the logic
set port_buffers placer

# spares
# the bank has no rule on the distance to a cluster, so the grid follows the area share alone
set spare_reach 0
set spare_anchors {}
set spare_clock ctrl_clk
