set design reproj

# paths
set build_dir build/$design
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set tech_dir flow/tech
set netlist $build_dir/synth.v
set sdc_file constraints/func.sdc

# floorplan
set strip_master fakeram7_2048x39
set staging_master fakeram_256x128
set core_utilization 0.52
set core_aspect 1.3
# derived from the netlist while empty, frozen as {width height} at RTL freeze
set core_size {}
set die_margin 1.08
set pin_channel 16.0
set macro_halo_x 1.0
set macro_halo_y 2.0
set pin_layer_hor M4
set pin_layer_ver M5
set pin_span_north 16.0
set pin_span_south 16.0
set pin_inset_spine 12.0

# power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
set strap_m8 {1.6 21.6}
set strap_m9 {1.6 21.6}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# scan
set scan_chains_core 7
set scan_chains_ring 1
set scan_balance 0.10
set reset_sync_master DFFASRHQNx1_ASAP7_75t_L

# supply pins; signal and clock layers are set with the technology
set supply_layers {M8 M9}

# placement
set place_density 0.62
set register_margin 4.0
set setup_margin 100
set repair_slvt 0
