name,figure,value
bfd_core,bench_codeword_cycles,1393
bfd_core,bench_mbist_cycles,2578
bfd_core,cell_area_um2,4228.61
bfd_core,core_area_um2,11231
bfd_core,die_area_um2,11461.2
bfd_core,excepted_endpoints,0
bfd_core,exceptions,3
bfd_core,hold_slack_ns,0.009535
bfd_core,period_ns,0.667
bfd_core,power_mw,51.2532
bfd_core,setup_slack_ns,0.028094
bfd_core,synth_cells,25244
bfd_core,timed_endpoints,30639
bfd_core,wire_length_um,244269
bfd_top,bench_codeword_cycles,1393
bfd_top,bench_mbist_cycles,2578
bfd_top,cell_area_um2,7678.05
bfd_top,core_area_um2,132973
bfd_top,die_area_um2,133252
bfd_top,excepted_endpoints,1990
bfd_top,exceptions,11
bfd_top,hold_slack_ns,0.000671
bfd_top,max_delays_ns,12.003
bfd_top,period_ns,0.667
bfd_top,power_mw,438.47
bfd_top,setup_slack_ns,0.026203
bfd_top,synth_cells,30903
bfd_top,throughput_gbps,19.8379
bfd_top,timed_endpoints,60158
bfd_top,wire_length_um,694537
bfd_top-eco,bench_codeword_cycles,1393
bfd_top-eco,bench_mbist_cycles,2577
bfd_top-eco,cell_area_um2,7784.66
bfd_top-eco,core_area_um2,132973
bfd_top-eco,die_area_um2,133252
bfd_top-eco,eco_cells_changed,1265
bfd_top-eco,excepted_endpoints,2764
bfd_top-eco,exceptions,11
bfd_top-eco,hold_slack_ns,0.01448
bfd_top-eco,max_delays_ns,12.142
bfd_top-eco,period_ns,0.714
bfd_top-eco,power_mw,705.011
bfd_top-eco,setup_slack_ns,0.0079
bfd_top-eco,synth_cells,30611
bfd_top-eco,throughput_gbps,18.532
bfd_top-eco,timed_endpoints,60114
bfd_top-eco,wire_length_um,660324
