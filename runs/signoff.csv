name,figure,value
cfu,bench_cmd_latency_max,5
cfu,bench_cycles,5706
cfu,bench_read_latency_max,6
cfu,bench_read_lines_per_8_cycles,3
cfu,bench_rx_cycles_per_flit,8
cfu,bench_tx_cycles_per_flit,8
cfu,bench_write_lines_per_8_cycles,3
cfu,cell_area_um2,11982.8
cfu,core_area_um2,56753.3
cfu,die_area_um2,58039.5
cfu,excepted_endpoints,122
cfu,exceptions,12
cfu,hold_slack_ns,0.006902
cfu,max_delays_ns,0.889
cfu,period_ns,0.889
cfu,power_mw,167.144
cfu,setup_slack_ns,0.056691
cfu,synth_cells,52376
cfu,timed_endpoints,76692
cfu,wire_length_um,1.23967e+06
