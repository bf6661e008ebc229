name,figure,value
rri,bench_idle_latency_cycles,11
rri,bench_steady_end_ns,9067
rri,bench_steady_start_ns,1067
rri,bench_throughput_gbps,60.36
rri,cell_area_um2,1738.91
rri,core_area_um2,52981.4
rri,die_area_um2,55619.8
rri,excepted_endpoints,253
rri,exceptions,15
rri,hold_slack_ns,0.008465
rri,max_delays_ns,3.25
rri,period_ns,1
rri,power_mw,106.23
rri,setup_slack_ns,0.027212
rri,synth_cells,4010
rri,timed_endpoints,14974
rri,wire_length_um,343367
rri_a1,bench_idle_latency_cycles,11
rri_a1,bench_steady_end_ns,9067
rri_a1,bench_steady_start_ns,1067
rri_a1,bench_throughput_gbps,60.36
rri_a1,cell_area_um2,1738.91
rri_a1,core_area_um2,52981.4
rri_a1,die_area_um2,55619.8
rri_a1,excepted_endpoints,253
rri_a1,exceptions,15
rri_a1,hold_slack_ns,0.008657
rri_a1,max_delays_ns,3.25
rri_a1,period_ns,1
rri_a1,power_mw,106.232
rri_a1,setup_slack_ns,0.027153
rri_a1,synth_cells,4008
rri_a1,timed_endpoints,14976
rri_a1,wire_length_um,343516
rri_b0,bench_idle_latency_cycles,11
rri_b0,bench_steady_end_ns,9067
rri_b0,bench_steady_start_ns,1067
rri_b0,bench_throughput_gbps,60.36
rri_b0,cell_area_um2,1712.39
rri_b0,core_area_um2,52981.4
rri_b0,die_area_um2,55619.8
rri_b0,excepted_endpoints,253
rri_b0,exceptions,15
rri_b0,hold_slack_ns,0.005612
rri_b0,max_delays_ns,3.25
rri_b0,period_ns,1
rri_b0,power_mw,96.3335
rri_b0,setup_slack_ns,0.029277
rri_b0,synth_cells,4008
rri_b0,timed_endpoints,14966
rri_b0,wire_length_um,342443
rri_bank,bench_idle_latency_cycles,11
rri_bank,bench_steady_end_ns,9067
rri_bank,bench_steady_start_ns,1067
rri_bank,bench_throughput_gbps,60.36
rri_bank,cell_area_um2,1219.89
rri_bank,core_area_um2,1778.29
rri_bank,die_area_um2,5484.31
rri_bank,excepted_endpoints,0
rri_bank,exceptions,2
rri_bank,hold_slack_ns,0.01241
rri_bank,period_ns,1
rri_bank,power_mw,19.2533
rri_bank,setup_slack_ns,0.071076
rri_bank,synth_cells,5487
rri_bank,timed_endpoints,7602
rri_bank,wire_length_um,81001.8
rri_bank_a1,bench_idle_latency_cycles,11
rri_bank_a1,bench_steady_end_ns,9067
rri_bank_a1,bench_steady_start_ns,1067
rri_bank_a1,bench_throughput_gbps,60.36
rri_bank_a1,cell_area_um2,1219.89
rri_bank_a1,core_area_um2,1778.29
rri_bank_a1,die_area_um2,5484.31
rri_bank_a1,excepted_endpoints,0
rri_bank_a1,exceptions,2
rri_bank_a1,hold_slack_ns,0.01241
rri_bank_a1,period_ns,1
rri_bank_a1,power_mw,19.2533
rri_bank_a1,setup_slack_ns,0.071076
rri_bank_a1,synth_cells,5487
rri_bank_a1,timed_endpoints,7602
rri_bank_a1,wire_length_um,81001.8
rri_bank_b0,bench_idle_latency_cycles,11
rri_bank_b0,bench_steady_end_ns,9067
rri_bank_b0,bench_steady_start_ns,1067
rri_bank_b0,bench_throughput_gbps,60.36
rri_bank_b0,cell_area_um2,1202.82
rri_bank_b0,core_area_um2,1778.29
rri_bank_b0,die_area_um2,5484.31
rri_bank_b0,excepted_endpoints,0
rri_bank_b0,exceptions,2
rri_bank_b0,hold_slack_ns,0.007075
rri_bank_b0,period_ns,1
rri_bank_b0,power_mw,16.8884
rri_bank_b0,setup_slack_ns,0.053189
rri_bank_b0,synth_cells,5546
rri_bank_b0,timed_endpoints,7610
rri_bank_b0,wire_length_um,77514.4
rri_bank_w,bench_idle_latency_cycles,11
rri_bank_w,bench_steady_end_ns,9067
rri_bank_w,bench_steady_start_ns,1067
rri_bank_w,bench_throughput_gbps,60.36
rri_bank_w,cell_area_um2,1195.73
rri_bank_w,core_area_um2,1809.09
rri_bank_w,die_area_um2,5484.31
rri_bank_w,excepted_endpoints,0
rri_bank_w,exceptions,2
rri_bank_w,hold_slack_ns,0.013286
rri_bank_w,period_ns,1
rri_bank_w,power_mw,17.0368
rri_bank_w,setup_slack_ns,0.076134
rri_bank_w,synth_cells,5546
rri_bank_w,timed_endpoints,7610
rri_bank_w,wire_length_um,109338
rri_bank_w1,bench_idle_latency_cycles,11
rri_bank_w1,bench_steady_end_ns,9067
rri_bank_w1,bench_steady_start_ns,1067
rri_bank_w1,bench_throughput_gbps,60.36
rri_bank_w1,cell_area_um2,1195.73
rri_bank_w1,core_area_um2,1809.09
rri_bank_w1,die_area_um2,5484.31
rri_bank_w1,excepted_endpoints,0
rri_bank_w1,exceptions,2
rri_bank_w1,hold_slack_ns,0.013286
rri_bank_w1,period_ns,1
rri_bank_w1,power_mw,16.7079
rri_bank_w1,setup_slack_ns,0.076134
rri_bank_w1,synth_cells,5546
rri_bank_w1,timed_endpoints,7610
rri_bank_w1,wire_length_um,109338
rri_repack,bench_idle_latency_cycles,11
rri_repack,bench_steady_end_ns,9067
rri_repack,bench_steady_start_ns,1067
rri_repack,bench_throughput_gbps,60.36
rri_repack,cell_area_um2,9793.09
rri_repack,core_area_um2,16908.1
rri_repack,die_area_um2,17489
rri_repack,excepted_endpoints,0
rri_repack,exceptions,2
rri_repack,hold_slack_ns,0.007098
rri_repack,period_ns,1
rri_repack,power_mw,16.2138
rri_repack,setup_slack_ns,0.006376
rri_repack,synth_cells,30495
rri_repack,timed_endpoints,78782
rri_repack,wire_length_um,702316
rri_repack_a1,bench_idle_latency_cycles,11
rri_repack_a1,bench_steady_end_ns,9067
rri_repack_a1,bench_steady_start_ns,1067
rri_repack_a1,bench_throughput_gbps,60.36
rri_repack_a1,cell_area_um2,9793.09
rri_repack_a1,core_area_um2,16908.1
rri_repack_a1,die_area_um2,17489
rri_repack_a1,excepted_endpoints,0
rri_repack_a1,exceptions,2
rri_repack_a1,hold_slack_ns,0.00795
rri_repack_a1,period_ns,1
rri_repack_a1,power_mw,16.2161
rri_repack_a1,setup_slack_ns,0.006243
rri_repack_a1,synth_cells,30455
rri_repack_a1,timed_endpoints,78782
rri_repack_a1,wire_length_um,702541
rri_repack_b0,bench_idle_latency_cycles,11
rri_repack_b0,bench_steady_end_ns,9067
rri_repack_b0,bench_steady_start_ns,1067
rri_repack_b0,bench_throughput_gbps,60.36
rri_repack_b0,cell_area_um2,9790.31
rri_repack_b0,core_area_um2,16908.1
rri_repack_b0,die_area_um2,17489
rri_repack_b0,excepted_endpoints,0
rri_repack_b0,exceptions,2
rri_repack_b0,hold_slack_ns,0.0102
rri_repack_b0,period_ns,1
rri_repack_b0,power_mw,15.925
rri_repack_b0,setup_slack_ns,0.020198
rri_repack_b0,synth_cells,30455
rri_repack_b0,timed_endpoints,78780
rri_repack_b0,wire_length_um,720646
rri_repack_w,bench_idle_latency_cycles,11
rri_repack_w,bench_steady_end_ns,9067
rri_repack_w,bench_steady_start_ns,1067
rri_repack_w,bench_throughput_gbps,60.36
rri_repack_w,cell_area_um2,9747.08
rri_repack_w,core_area_um2,16895.4
rri_repack_w,die_area_um2,17485.1
rri_repack_w,excepted_endpoints,0
rri_repack_w,exceptions,2
rri_repack_w,hold_slack_ns,0.007755
rri_repack_w,period_ns,1
rri_repack_w,power_mw,15.4667
rri_repack_w,setup_slack_ns,0.00961
rri_repack_w,synth_cells,30455
rri_repack_w,timed_endpoints,78804
rri_repack_w,wire_length_um,693248
rri_repack_w1,bench_idle_latency_cycles,11
rri_repack_w1,bench_steady_end_ns,9067
rri_repack_w1,bench_steady_start_ns,1067
rri_repack_w1,bench_throughput_gbps,60.36
rri_repack_w1,cell_area_um2,9747.08
rri_repack_w1,core_area_um2,16895.4
rri_repack_w1,die_area_um2,17485.1
rri_repack_w1,excepted_endpoints,0
rri_repack_w1,exceptions,2
rri_repack_w1,hold_slack_ns,0.007755
rri_repack_w1,period_ns,1
rri_repack_w1,power_mw,15.4667
rri_repack_w1,setup_slack_ns,0.00961
rri_repack_w1,synth_cells,30455
rri_repack_w1,timed_endpoints,78804
rri_repack_w1,wire_length_um,693248
rri_w,bench_idle_latency_cycles,11
rri_w,bench_steady_end_ns,9067
rri_w,bench_steady_start_ns,1067
rri_w,bench_throughput_gbps,60.36
rri_w,cell_area_um2,1729.73
rri_w,core_area_um2,50179.6
rri_w,die_area_um2,52196.4
rri_w,excepted_endpoints,253
rri_w,exceptions,15
rri_w,hold_slack_ns,0.006441
rri_w,max_delays_ns,3.25
rri_w,period_ns,1
rri_w,power_mw,99.9168
rri_w,setup_slack_ns,0.057578
rri_w,synth_cells,4008
rri_w,timed_endpoints,14964
rri_w,wire_length_um,187789
rri_w1,bench_idle_latency_cycles,11
rri_w1,bench_steady_end_ns,9067
rri_w1,bench_steady_start_ns,1067
rri_w1,bench_throughput_gbps,60.36
rri_w1,cell_area_um2,2036.39
rri_w1,core_area_um2,50179.6
rri_w1,die_area_um2,52196.4
rri_w1,excepted_endpoints,253
rri_w1,exceptions,15
rri_w1,hold_slack_ns,0.002712
rri_w1,max_delays_ns,3.25
rri_w1,period_ns,1
rri_w1,power_mw,94.9985
rri_w1,setup_slack_ns,0.045612
rri_w1,synth_cells,5186
rri_w1,timed_endpoints,17350
rri_w1,wire_length_um,238360
