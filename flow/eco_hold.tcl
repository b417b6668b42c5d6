source flow/config.tcl
read_db $build_dir/10_routed.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
foreach setting $repair_settings {
  eval $setting
}
source flow/shift_mode.tcl

# Hold on the global routes is repaired against estimated clock wires. The
# extracted tree differs from them by up to 15 ps between neighbouring
# branches, which left scan paths just under their hold margin at the fast
# corner. Those ends are padded here on the extracted layout.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_hold.spef
read_spef $build_dir/eco_hold.spef
set hold_before [sta::worst_slack -min]
puts [format "routed layout: hold %.1f ps" $hold_before]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# only the new and resized cells move
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    continue
  }
  if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $added] hold cells added, [llength $resized] resized"
filler_placement $filler_cells
global_connect

# new wires for every net of a new or resized cell
set touched [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
check_placement

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

write_db $build_dir/11_eco.odb
write_def $build_dir/11_eco.def
