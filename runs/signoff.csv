name,figure,value
fhgw,bench_latency_cycles,2102
fhgw,bench_symbol_cycles,51253
fhgw,cell_area_um2,13916.6
fhgw,core_area_um2,63239.2
fhgw,die_area_um2,64381.8
fhgw,excepted_endpoints,4848
fhgw,exceptions,16
fhgw,hold_slack_ns,-0.015416
fhgw,max_delays_ns,0.941
fhgw,period_ns,0.941
fhgw,power_mw,98.611
fhgw,setup_slack_ns,-0.082872
fhgw,synth_cells,72863
fhgw,timed_endpoints,69743
fhgw,wire_length_um,515665
