source flow/config.tcl
read_db $build_dir/1_floorplan.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl

tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

write_db $build_dir/2_taps.odb
write_def $build_dir/2_taps.def
