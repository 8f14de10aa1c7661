name,figure,value
fhgw,bench_latency_cycles,2102
fhgw,bench_symbol_cycles,51253
fhgw,cell_area_um2,12924.4
fhgw,core_area_um2,63239.2
fhgw,die_area_um2,64404.3
fhgw,excepted_endpoints,4846
fhgw,exceptions,16
fhgw,hold_slack_ns,0.004028
fhgw,max_delays_ns,0.941
fhgw,period_ns,0.941
fhgw,power_mw,87.0975
fhgw,setup_slack_ns,0.007854
fhgw,synth_cells,72733
fhgw,timed_endpoints,69706
fhgw,wire_length_um,496091
