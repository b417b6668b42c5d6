# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift mode holds scan enable and test mode on, so every chain shifts and
# each reset pin bypasses its synchronizer.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# ports on clk: chains 0 to 5 and the functional ports
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] isp_* pose_valid pose_last pose_data[*] comp_line_start comp_frame_start}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] pose_ready comp_pixel_valid comp_pixel[*]}]
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# ports on ring_clk: chains 6 and 7 and the ring
set ring_inputs [get_ports {scan_in[6] scan_in[7] ring_in ring_shift ring_update ring_capture}]
set ring_outputs [get_ports {scan_out[6] scan_out[7] ring_out}]
set_input_delay {*}$ring_edge -max 2000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 2000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

set reset_bound 5000
source constraints/resets.tcl
source constraints/crossings.tcl
