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
cfu_1250,bench_cmd_latency_max,5
cfu_1250,bench_cycles,5991
cfu_1250,bench_read_latency_max,6
cfu_1250,bench_read_lines_per_8_cycles,3
cfu_1250,bench_rx_cycles_per_flit,8
cfu_1250,bench_tx_cycles_per_flit,8
cfu_1250,bench_write_lines_per_8_cycles,3
cfu_1250,cell_area_um2,11945.8
cfu_1250,core_area_um2,56753.3
cfu_1250,die_area_um2,58039.5
cfu_1250,excepted_endpoints,122
cfu_1250,exceptions,12
cfu_1250,hold_slack_ns,0.005215
cfu_1250,max_delays_ns,0.8
cfu_1250,period_ns,0.8
cfu_1250,power_mw,185.097
cfu_1250,setup_slack_ns,0.049849
cfu_1250,synth_cells,52790
cfu_1250,timed_endpoints,76692
cfu_1250,wire_length_um,1.26411e+06
cfu_1250_eco1,bench_cmd_latency_max,5
cfu_1250_eco1,bench_cycles,5991
cfu_1250_eco1,bench_read_latency_max,6
cfu_1250_eco1,bench_read_lines_per_8_cycles,3
cfu_1250_eco1,bench_rx_cycles_per_flit,8
cfu_1250_eco1,bench_tx_cycles_per_flit,8
cfu_1250_eco1,bench_write_lines_per_8_cycles,3
cfu_1250_eco1,cell_area_um2,12133.4
cfu_1250_eco1,core_area_um2,56753.3
cfu_1250_eco1,die_area_um2,58039.5
cfu_1250_eco1,excepted_endpoints,154
cfu_1250_eco1,exceptions,12
cfu_1250_eco1,hold_slack_ns,0.004353
cfu_1250_eco1,max_delays_ns,0.8
cfu_1250_eco1,period_ns,0.8
cfu_1250_eco1,power_mw,185.346
cfu_1250_eco1,setup_slack_ns,0.028432
cfu_1250_eco1,synth_cells,55096
cfu_1250_eco1,timed_endpoints,77008
cfu_1250_eco1,wire_length_um,1.28077e+06
cfu_1250_eco2,bench_cmd_latency_max,5
cfu_1250_eco2,bench_cycles,6341
cfu_1250_eco2,bench_read_latency_max,6
cfu_1250_eco2,bench_read_lines_per_8_cycles,3
cfu_1250_eco2,bench_rx_cycles_per_flit,8
cfu_1250_eco2,bench_tx_cycles_per_flit,8
cfu_1250_eco2,bench_write_lines_per_8_cycles,3
cfu_1250_eco2,cell_area_um2,12133.4
cfu_1250_eco2,core_area_um2,56753.3
cfu_1250_eco2,die_area_um2,58039.5
cfu_1250_eco2,excepted_endpoints,154
cfu_1250_eco2,exceptions,12
cfu_1250_eco2,hold_slack_ns,0.004397
cfu_1250_eco2,max_delays_ns,0.8
cfu_1250_eco2,period_ns,0.8
cfu_1250_eco2,power_mw,184.124
cfu_1250_eco2,setup_slack_ns,0.028432
cfu_1250_eco2,synth_cells,52960
cfu_1250_eco2,timed_endpoints,77008
cfu_1250_eco2,wire_length_um,1.28094e+06
cfu_1250_eco3,bench_cmd_latency_max,5
cfu_1250_eco3,bench_cycles,6116
cfu_1250_eco3,bench_read_latency_max,6
cfu_1250_eco3,bench_read_lines_per_8_cycles,3
cfu_1250_eco3,bench_rx_cycles_per_flit,8
cfu_1250_eco3,bench_tx_cycles_per_flit,8
cfu_1250_eco3,bench_write_lines_per_8_cycles,3
cfu_1250_eco3,cell_area_um2,12159.9
cfu_1250_eco3,core_area_um2,56753.3
cfu_1250_eco3,die_area_um2,58039.5
cfu_1250_eco3,excepted_endpoints,156
cfu_1250_eco3,exceptions,12
cfu_1250_eco3,hold_slack_ns,0.006114
cfu_1250_eco3,max_delays_ns,0.8
cfu_1250_eco3,period_ns,0.8
cfu_1250_eco3,power_mw,184.517
cfu_1250_eco3,setup_slack_ns,0.023173
cfu_1250_eco3,synth_cells,53182
cfu_1250_eco3,timed_endpoints,77016
cfu_1250_eco3,wire_length_um,1.28399e+06
cfu_eco1,bench_cmd_latency_max,5
cfu_eco1,bench_cycles,5706
cfu_eco1,bench_read_latency_max,6
cfu_eco1,bench_read_lines_per_8_cycles,3
cfu_eco1,bench_rx_cycles_per_flit,8
cfu_eco1,bench_tx_cycles_per_flit,8
cfu_eco1,bench_write_lines_per_8_cycles,3
cfu_eco1,cell_area_um2,12168.1
cfu_eco1,core_area_um2,56753.3
cfu_eco1,die_area_um2,58039.5
cfu_eco1,excepted_endpoints,154
cfu_eco1,exceptions,12
cfu_eco1,hold_slack_ns,0.007116
cfu_eco1,max_delays_ns,0.889
cfu_eco1,period_ns,0.889
cfu_eco1,power_mw,167.353
cfu_eco1,setup_slack_ns,0.032674
cfu_eco1,synth_cells,53098
cfu_eco1,timed_endpoints,77008
cfu_eco1,wire_length_um,1.25793e+06
cfu_eco2,bench_cmd_latency_max,5
cfu_eco2,bench_cycles,5796
cfu_eco2,bench_read_latency_max,6
cfu_eco2,bench_read_lines_per_8_cycles,3
cfu_eco2,bench_rx_cycles_per_flit,8
cfu_eco2,bench_tx_cycles_per_flit,8
cfu_eco2,bench_write_lines_per_8_cycles,3
cfu_eco2,cell_area_um2,12168.1
cfu_eco2,core_area_um2,56753.3
cfu_eco2,die_area_um2,58039.5
cfu_eco2,excepted_endpoints,154
cfu_eco2,exceptions,12
cfu_eco2,hold_slack_ns,0.007115
cfu_eco2,max_delays_ns,0.889
cfu_eco2,period_ns,0.889
cfu_eco2,power_mw,166.764
cfu_eco2,setup_slack_ns,0.032674
cfu_eco2,synth_cells,52912
cfu_eco2,timed_endpoints,77008
cfu_eco2,wire_length_um,1.25802e+06
cfu_eco3,bench_cmd_latency_max,5
cfu_eco3,bench_cycles,5908
cfu_eco3,bench_read_latency_max,6
cfu_eco3,bench_read_lines_per_8_cycles,3
cfu_eco3,bench_rx_cycles_per_flit,8
cfu_eco3,bench_tx_cycles_per_flit,8
cfu_eco3,bench_write_lines_per_8_cycles,3
cfu_eco3,cell_area_um2,12153.3
cfu_eco3,core_area_um2,56753.3
cfu_eco3,die_area_um2,58039.5
cfu_eco3,excepted_endpoints,156
cfu_eco3,exceptions,12
cfu_eco3,hold_slack_ns,0.007968
cfu_eco3,max_delays_ns,0.889
cfu_eco3,period_ns,0.889
cfu_eco3,power_mw,166.579
cfu_eco3,setup_slack_ns,0.063476
cfu_eco3,synth_cells,53236
cfu_eco3,timed_endpoints,77016
cfu_eco3,wire_length_um,1.25645e+06
