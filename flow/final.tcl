source flow/config.tcl
read_db $build_dir/11_eco.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# checks of the finished layout
check_placement -verbose
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins unconnected"
}

# Extraction drops the router's patches, so the layout is written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $build_dir/final_logic.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# the functional mode first, then both modes
report_worst_slack -max
report_tns
source flow/shift_mode.tcl
read_spef $build_dir/final.spef

# reports in the functional mode, at both corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -scenes {slow fast} -path_delay max -group_path_count 10 -format end
report_checks -scenes {shift_slow shift_fast} -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -scenes {slow fast} -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_power -corner slow
report_design_area
