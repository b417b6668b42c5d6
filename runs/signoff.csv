name,figure,value
reproj,bench_line_latency_cycles,16
reproj,bench_row_span_cycles,2048
reproj,cell_area_um2,7152.19
reproj,core_area_um2,148031
reproj,die_area_um2,149710
reproj,excepted_endpoints,5438
reproj,exceptions,10
reproj,hold_slack_ns,0.01085
reproj,max_delays_ns,5.943
reproj,period_ns,0.943
reproj,power_mw,100.255
reproj,setup_slack_ns,0.069506
reproj,synth_cells,39806
reproj,timed_endpoints,33913
reproj,wire_length_um,437610
reproj_eco1,bench_line_latency_cycles,16
reproj_eco1,bench_row_span_cycles,2048
reproj_eco1,cell_area_um2,7166.27
reproj_eco1,core_area_um2,148031
reproj_eco1,die_area_um2,149710
reproj_eco1,excepted_endpoints,5438
reproj_eco1,exceptions,10
reproj_eco1,hold_slack_ns,0.011045
reproj_eco1,max_delays_ns,5.943
reproj_eco1,period_ns,0.943
reproj_eco1,power_mw,100.257
reproj_eco1,setup_slack_ns,0.037915
reproj_eco1,synth_cells,39484
reproj_eco1,timed_endpoints,33913
reproj_eco1,wire_length_um,438415
reproj_eco2,bench_line_latency_cycles,16
reproj_eco2,bench_row_span_cycles,2048
reproj_eco2,cell_area_um2,7172.47
reproj_eco2,core_area_um2,148031
reproj_eco2,die_area_um2,149710
reproj_eco2,excepted_endpoints,5438
reproj_eco2,exceptions,10
reproj_eco2,hold_slack_ns,0.011045
reproj_eco2,max_delays_ns,5.943
reproj_eco2,period_ns,0.943
reproj_eco2,power_mw,44.2098
reproj_eco2,setup_slack_ns,0.037915
reproj_eco2,synth_cells,40678
reproj_eco2,timed_endpoints,33957
reproj_eco2,wire_length_um,439090
reproj_eco3,bench_line_latency_cycles,16
reproj_eco3,bench_row_span_cycles,2048
reproj_eco3,cell_area_um2,7222.83
reproj_eco3,core_area_um2,148031
reproj_eco3,die_area_um2,149710
reproj_eco3,excepted_endpoints,5438
reproj_eco3,exceptions,10
reproj_eco3,hold_slack_ns,0.010676
reproj_eco3,max_delays_ns,5.943
reproj_eco3,period_ns,0.943
reproj_eco3,power_mw,44.2408
reproj_eco3,setup_slack_ns,0.037679
reproj_eco3,synth_cells,39924
reproj_eco3,timed_endpoints,33965
reproj_eco3,wire_length_um,453669
