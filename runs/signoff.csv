name,figure,value
dsrx,bench_cycles,63648
dsrx,bench_ingress_gbps,7.862
dsrx,cell_area_um2,1.75916e+06
dsrx,core_area_um2,6.46946e+06
dsrx,die_area_um2,6.57702e+06
dsrx,excepted_endpoints,16
dsrx,exceptions,5
dsrx,hold_slack_ns,0.073579
dsrx,max_delays_ns,8.138
dsrx,period_ns,8.138
dsrx,power_mw,98.2356
dsrx,setup_slack_ns,0.217577
dsrx,synth_cells,77377
dsrx,timed_endpoints,87213
dsrx,wire_length_um,5.66777e+06
