name,figure,value
fhgw,bench_latency_cycles,2102
fhgw,bench_symbol_cycles,51253
fhgw,cell_area_um2,12915.5
fhgw,core_area_um2,63239.2
fhgw,die_area_um2,64404.3
fhgw,excepted_endpoints,4848
fhgw,exceptions,16
fhgw,hold_slack_ns,0.004022
fhgw,max_delays_ns,0.941
fhgw,period_ns,0.941
fhgw,power_mw,87.1892
fhgw,setup_slack_ns,0.006308
fhgw,synth_cells,72797
fhgw,timed_endpoints,69743
fhgw,wire_length_um,502679
