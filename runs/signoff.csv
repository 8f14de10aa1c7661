name,figure,value
fhgw,bench_latency_cycles,2102
fhgw,bench_symbol_cycles,51253
fhgw,cell_area_um2,14332.2
fhgw,core_area_um2,63239.2
fhgw,die_area_um2,64404.3
fhgw,excepted_endpoints,329
fhgw,exceptions,15
fhgw,hold_slack_ns,-0.041347
fhgw,max_delays_ns,10.941
fhgw,period_ns,0.941
fhgw,power_mw,109.194
fhgw,setup_slack_ns,-0.004547
fhgw,synth_cells,73174
fhgw,timed_endpoints,69738
fhgw,wire_length_um,521117
