name,figure,value
rri_bank,bench_idle_latency_cycles,11
rri_bank,bench_steady_end_ns,9067
rri_bank,bench_steady_start_ns,1067
rri_bank,bench_throughput_gbps,60.36
rri_bank,cell_area_um2,1186.4
rri_bank,core_area_um2,1778.29
rri_bank,die_area_um2,5484.31
rri_bank,excepted_endpoints,0
rri_bank,exceptions,2
rri_bank,hold_slack_ns,0.012998
rri_bank,period_ns,1
rri_bank,power_mw,19.0819
rri_bank,setup_slack_ns,0.047844
rri_bank,synth_cells,5487
rri_bank,timed_endpoints,7602
rri_bank,wire_length_um,80570.9
