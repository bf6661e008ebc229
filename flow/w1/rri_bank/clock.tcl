set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# the clock gates of B0 put a level of the tree behind them, and clusters twice A0's size take
# about 7 ps of it out again
set clock_cluster_size 40
set clock_cluster_diameter 50

# the tree is held to one skew, so that the port-path registers stand near the mean arrival
# from which the port budgets count, and scan hops between the gated branches need no buffers
set clock_max_skew 20
