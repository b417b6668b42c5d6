source flow/config.tcl
read_db $build_dir/8_cts.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
foreach setting $repair_settings {
  eval $setting
}

source flow/long_nets.tcl
space_long_nets $spaced_net_length $async_pins

# A route that leaves overflow stops the stage here.
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# timing repair on the global routes, SLVT barred as before
global_route -start_incremental
repair_design
size_long_net_drivers $long_net_length $long_net_drive
if {!$repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
source flow/shift_mode.tcl
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
# hold repair can leave a rebuffered long net on a weak driver
size_long_net_drivers $long_net_length $long_net_drive
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose -congestion_report_file $build_dir/reports/congestion_repaired.rpt

# The kit's LEF states no antenna rules, so this finds nothing unless the
# technology set-up changes.
set antenna_faults [check_antennas -report_file $build_dir/reports/antenna.rpt]
if {$antenna_faults > 0} {
  error "$antenna_faults antenna faults after global routing"
}

# reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -scenes {slow fast} -path_delay max -group_path_count 10 -format end
report_checks -scenes {shift_slow shift_fast} -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area

write_db $build_dir/9_global_route.odb
write_def $build_dir/9_global_route.def
