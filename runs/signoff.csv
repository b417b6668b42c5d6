name,figure,value
reproj,bench_line_latency_cycles,16
reproj,bench_row_span_cycles,2048
reproj,cell_area_um2,7142.89
reproj,core_area_um2,148031
reproj,die_area_um2,149710
reproj,excepted_endpoints,5440
reproj,exceptions,10
reproj,hold_slack_ns,0.006199
reproj,max_delays_ns,5.943
reproj,period_ns,0.943
reproj,power_mw,100.241
reproj,setup_slack_ns,0.059782
reproj,synth_cells,40088
reproj,timed_endpoints,33914
reproj,wire_length_um,409328
