source flow/config.tcl
read_db $build_dir/9_global_route.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# detailed routing only once timing is nearly met on the global routes:
# functional setup, and hold in both modes
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
source flow/shift_mode.tcl
estimate_parasitics -global_routing
set hold_slack [sta::worst_slack -min]
puts [format "global routes: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  error "timing is too far from met for detailed routing"
}

# Fillers go in before the router, which then keeps its wires clear of them.
filler_placement $filler_cells
global_connect
check_placement

detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

write_db $build_dir/10_routed.odb
write_def $build_dir/10_routed.def
