name,figure,value
dsrx,bench_cycles,65906
dsrx,bench_ingress_gbps,7.862
dsrx,cell_area_um2,1.65731e+06
dsrx,core_area_um2,6.23079e+06
dsrx,die_area_um2,6.33636e+06
dsrx,excepted_endpoints,16
dsrx,exceptions,5
dsrx,hold_slack_ns,0.055394
dsrx,max_delays_ns,8.138
dsrx,period_ns,8.138
dsrx,power_mw,92.4193
dsrx,setup_slack_ns,0.318627
dsrx,synth_cells,72195
dsrx,timed_endpoints,81501
dsrx,wire_length_um,5.3962e+06
