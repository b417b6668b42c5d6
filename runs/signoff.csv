name,figure,value
reproj,bench_line_latency_cycles,16
reproj,bench_row_span_cycles,2048
reproj,cell_area_um2,7300.25
reproj,core_area_um2,148031
reproj,die_area_um2,149710
reproj,excepted_endpoints,5440
reproj,exceptions,10
reproj,hold_slack_ns,0.006689
reproj,max_delays_ns,5.943
reproj,period_ns,0.943
reproj,power_mw,100.319
reproj,setup_slack_ns,0.050437
reproj,synth_cells,40088
reproj,timed_endpoints,33914
reproj,wire_length_um,410822
