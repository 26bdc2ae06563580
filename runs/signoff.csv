name,figure,value
dsrx,bench_cycles,65906
dsrx,bench_ingress_gbps,7.862
dsrx,cell_area_um2,1.48835e+06
dsrx,core_area_um2,5.836e+06
dsrx,die_area_um2,5.93818e+06
dsrx,excepted_endpoints,18
dsrx,exceptions,5
dsrx,hold_slack_ns,0.075236
dsrx,max_delays_ns,8.138
dsrx,period_ns,8.138
dsrx,power_mw,65.7214
dsrx,setup_slack_ns,0.440414
dsrx,synth_cells,60547
dsrx,timed_endpoints,75684
dsrx,wire_length_um,4.74493e+06
dsrx-eco,bench_cycles,65906
dsrx-eco,bench_ingress_gbps,7.862
dsrx-eco,cell_area_um2,1.67461e+06
dsrx-eco,core_area_um2,6.23079e+06
dsrx-eco,die_area_um2,6.33636e+06
dsrx-eco,excepted_endpoints,16
dsrx-eco,exceptions,5
dsrx-eco,hold_slack_ns,0.055478
dsrx-eco,max_delays_ns,8.138
dsrx-eco,period_ns,8.138
dsrx-eco,power_mw,92.91
dsrx-eco,setup_slack_ns,0.1928
dsrx-eco,synth_cells,72846
dsrx-eco,timed_endpoints,81867
dsrx-eco,wire_length_um,5.52163e+06
