name,figure,value
reproj,bench_line_latency_cycles,16
reproj,bench_row_span_cycles,2048
reproj,cell_area_um2,7081.86
reproj,core_area_um2,148031
reproj,die_area_um2,149710
reproj,excepted_endpoints,5440
reproj,exceptions,10
reproj,hold_slack_ns,0.010963
reproj,max_delays_ns,5.943
reproj,period_ns,0.943
reproj,power_mw,100.337
reproj,setup_slack_ns,0.070647
reproj,synth_cells,39806
reproj,timed_endpoints,33914
reproj,wire_length_um,433524
