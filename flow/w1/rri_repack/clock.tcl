set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# larger leaf clusters take a level out of the tree, and with it 60 ps of insertion and the
# derate on it
set clock_cluster_size 40
set clock_cluster_diameter 60

# the tree is held to one skew, so that the port-path registers stand near the mean arrival
# from which the port budgets count, and scan hops between the gated branches need no buffers;
# a bound of 12 gave the same tree (run 010)
set clock_max_skew 20

# port leaves
# the leaves beside the clock pin, which hold the port band's registers, stood 21.0 ps before the
# mean at SS in sign-off (run 010), against the clock plan's 20 ps; after the tree their buffers
# are weakened until the port registers stand within the bound of the mean in the flow's own
# timing at SS. That estimate shows about half the offset that the routed clock wires give
# (run 011), so W's bound is 10 ps
set clock_port_bound 10

# scan hops
# a hop between leaves of different gated branches takes hold cells for the derates on the
# unshared clock path, so the chains walk the leaves in the order of the tree
set scan_tree_order 1

# spare reach
# setup repair after the tree places the cells again, spare clusters too, which left 64 cells up
# to 22.9 um from a spare cell against the 20 um that the specification allows (run 012); after
# the route stage's repair, clusters go back to their spots until every cell is within 18 um of
# one, the placement stage's aim
set spare_reach_aim 18
