source flow/config.tcl
read_db $build_dir/2_taps.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the whole core, block pins on the top two layers
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# the macros' M4 rails run across their full width and meet the core's M5 straps in every orientation
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
