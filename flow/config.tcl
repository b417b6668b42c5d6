set design reproj

# paths
set build_dir build/$design
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set tech_dir flow/tech
set netlist $build_dir/synth.v
set sdc_file constraints/func.sdc
set shift_sdc_file constraints/shift.sdc

# clocks, each on the port of its name, with its period in ps
set clock_periods {clk 943 ring_clk 10000}
set clock_ports [dict keys $clock_periods]
set core_clock clk

# data ports by interface, with clock, direction and port budget in ps
set port_interfaces {
  isp              clk      input  425  {isp_valid isp_row_start isp_frame_start isp_pixel[*]}
  pose_in          clk      input  377  {pose_valid pose_last pose_data[*]}
  pose_ready       clk      output 377  {pose_ready}
  comp_line_start  clk      input  613  {comp_line_start}
  comp_frame_start clk      input  613  {comp_frame_start}
  comp_pixel       clk      output 613  {comp_pixel_valid comp_pixel[*]}
  ring_in          ring_clk input  5000 {ring_in ring_shift ring_update ring_capture}
  ring_out         ring_clk output 5000 {ring_out}
}

# floorplan
set strip_master fakeram7_2048x39
set staging_master fakeram_256x128
set macro_masters [list $strip_master $staging_master]
set strip_macro_count 20
set staging_macro_count 2
# bank index of a macro in its instance name
set macro_index_pattern {g_bank\\?\[(\d+)\\?\]}
set macro_clock_pin clk
set core_utilization 0.52
set core_aspect 1.3
# frozen at RTL freeze, as derived from the synthesized netlist at 52% and 1.3
set core_size {337.392 438.750}
# puts the M4 pins of the south macros, flush with the core edge, on the M4
# tracks (offset and pitch below)
set die_margin 1.088
set pin_track_m4 {0.012 0.048}
set pin_channel 16.0
# wide-metal spacing on M4, which the macros' full obstructions need where
# two groups stand back to back
set macro_spacing 0.072
set macro_halo_x 1.0
set macro_halo_y 2.0
set pin_layer_hor M4
set pin_layer_ver M5
set pin_span_north 16.0
set pin_span_south 16.0
set pin_inset_spine 12.0
# ports of each side, placed in this order
set pin_sides {
  left   {isp_*}
  right  {comp_*}
  top    {pose_* ring_*}
  bottom {clk rst_n scan_* test_mode}
}

# power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
set strap_m8 {1.6 21.6}
set strap_m9 {1.6 21.6}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set rail_end_strap_inset 0.4
set rail_end_strap_clearance 0.6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach 30

# scan
set scan_chains_core 6
set scan_chains_ring 2
set scan_chains [list clk $scan_chains_core ring_clk $scan_chains_ring]
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set test_ports {scan_en test_mode}
set scan_balance 0.10
set reset_sync_master DFFASRHQNx1_ASAP7_75t_L

# supply pins; signal and clock layers are set with the technology
set supply_layers {M8 M9}

# placement
set place_density 0.50
set strip_control_pins {addr_in ce_in we_in}
set register_margin 4.0
# The compositor has no retiming stage. Its output registers are held in a
# strip along their pins, and its inputs keep a strong buffer at the pin, so
# no long port net is left to a register or to the outside driver. The input
# registers stay with their loads, because the port budgets need hold delay
# on those paths, which a register at the pin would take from the placement
# margin.
set edge_register_interfaces {comp_pixel}
set edge_register_depth 10.0
set edge_register_margin 6.0
set edge_buffer_interfaces {comp_line_start comp_frame_start}
set setup_margin 100
# Fanout and long-net drive keep the placement estimate within the RC target
# (run record Layer RC paths).
set max_fanout 24
set long_net_length 60
set long_net_drive 6
set repair_slvt 0

# clock tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
# Left to itself the builder let clusters grow to 64 sinks on one placement,
# which gave leaf slews of 63 ps and a ninth level, 80 ps of insertion more
# than on a placement next to it. At 30 sinks both came out near 290 ps.
set clock_cluster_size 30
set macro_clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_lead 50
set macro_feeder_buffer BUFx12f_ASAP7_75t_L
set macro_feeder_spacing 90
set macro_feeder_delay 25
set macro_tap_tries 12
set macro_lead_tolerance 8
set macro_delay_buffer BUFx4_ASAP7_75t_L
set macro_delay_limit 8
set cts_setup_margin 65
set cts_hold_margin 5

# routing
set route_setup_margin 25
set spaced_net_length 100
set async_pins {SETN RESETN}
# hold kept at the routed block for the chip level, where flat timing reads
# hold inside a block a few ps worse than the block alone
set route_hold_margin 8
set route_slack_floor -20
# hold margin of the last repair, on the extracted routed layout, where the
# layout tool's extraction read hold about 6 ps better than sign-off's
set eco_hold_margin 12
set filler_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# options of the layout tool, where tools/ names any
set setup_repair_options {}
set hold_repair_options {}
set repair_settings {}
if {[file exists tools/layout_options.tcl]} {
  source tools/layout_options.tcl
}
