# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds scan and test off. The layout flow sets
# ::scan_pins_free to 1 before it reads this file, so that shift paths are
# timed there too and get their hold repair.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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

# camera stream, west
set isp_inputs [get_ports {isp_valid isp_row_start isp_frame_start isp_pixel[*]}]
set_input_delay {*}$core_edge -max 425 $isp_inputs
set_input_delay {*}$core_edge -min 0 $isp_inputs

# pose port, north
set pose_inputs [get_ports {pose_valid pose_last pose_data[*]}]
set_input_delay {*}$core_edge -max 377 $pose_inputs
set_input_delay {*}$core_edge -min 0 $pose_inputs
set_output_delay {*}$core_edge -max 377 [get_ports pose_ready]
set_output_delay {*}$core_edge -min 0 [get_ports pose_ready]

# compositor, east
set comp_inputs [get_ports {comp_line_start comp_frame_start}]
set comp_outputs [get_ports {comp_pixel_valid comp_pixel[*]}]
set_input_delay {*}$core_edge -max 613 $comp_inputs
set_input_delay {*}$core_edge -min 0 $comp_inputs
set_output_delay {*}$core_edge -max 613 $comp_outputs
set_output_delay {*}$core_edge -min 0 $comp_outputs

# clock-gate enables before the tree
# The tree clocks each gate about 110 ps ahead of the registers that drive
# its enable, which ideal clocks do not show. Until the tree is built,
# enables driven from clk registers and clk ports are held to the period less
# that lead. From a ring port the bound would replace the 5 ns budget.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set core_sources [concat [all_registers -clock clk -clock_pins] $isp_inputs $pose_inputs $comp_inputs]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set_max_delay 833 -from $core_sources -to [get_pins [get_full_name $gate]/ENA]
  }
}

# register ring, north
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_edge -max 5000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out]

# scan ports
# The chains carry no data in functional mode, and shift.sdc times these
# ports. Once the scan flops are in, the ports get delays only so that the
# timer sees their paths, and those paths are cut.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
  set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
  set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
  set_input_delay {*}$core_edge 0 $core_chain_inputs
  set_output_delay {*}$core_edge 0 $core_chain_outputs
  set_input_delay {*}$ring_edge 0 [get_ports {scan_in[6] scan_in[7]}]
  set_output_delay {*}$ring_edge 0 [get_ports {scan_out[6] scan_out[7]}]
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

set reset_bound 943
source constraints/resets.tcl
source constraints/crossings.tcl
