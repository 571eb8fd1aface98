name,figure,value
txc,bench_port_gbps,128.5
txc,bench_read_latency_cycles,5
txc,bench_write_latency_cycles,9
txc,cell_area_um2,6364.83
txc,core_area_um2,22574.5
txc,die_area_um2,23280.9
txc,excepted_endpoints,0
txc,exceptions,2
txc,hold_slack_ns,0.006139
txc,period_ns,1
txc,power_mw,69.2951
txc,setup_slack_ns,0.048683
txc,synth_cells,34027
txc,timed_endpoints,33220
txc,wire_length_um,426523
txc_eco1,bench_port_gbps,128.5
txc_eco1,bench_read_latency_cycles,5
txc_eco1,bench_write_latency_cycles,9
txc_eco1,cell_area_um2,6371.14
txc_eco1,core_area_um2,22574.5
txc_eco1,die_area_um2,23280.9
txc_eco1,excepted_endpoints,0
txc_eco1,exceptions,2
txc_eco1,hold_slack_ns,0.006139
txc_eco1,period_ns,1
txc_eco1,power_mw,69.2958
txc_eco1,setup_slack_ns,0.048693
txc_eco1,synth_cells,34036
txc_eco1,timed_endpoints,33220
txc_eco1,wire_length_um,427326
txc_eco2,bench_port_gbps,128.5
txc_eco2,bench_read_latency_cycles,5
txc_eco2,bench_write_latency_cycles,9
txc_eco2,cell_area_um2,6371.3
txc_eco2,core_area_um2,22574.5
txc_eco2,die_area_um2,23280.9
txc_eco2,excepted_endpoints,0
txc_eco2,exceptions,2
txc_eco2,hold_slack_ns,0.006136
txc_eco2,period_ns,1
txc_eco2,power_mw,68.2298
txc_eco2,setup_slack_ns,0.048695
txc_eco2,synth_cells,34008
txc_eco2,timed_endpoints,33220
txc_eco2,wire_length_um,427558
