# usage: FLOW_BUILD=DIR HANDOFF_CORNER=ss|ff HANDOFF_SUBJECT=view|block HANDOFF_LATENCY=PS PNR flow/handoff_compare.tcl
# Times the port paths of the block, either as its timing view in a chip-level
# wrapper or flat from its netlist and parasitics, under one set of
# chip-level constraints, and prints one RESULT line a figure.

source flow/config.tcl
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_build build/tech
if {[info exists ::env(TECH_BUILD)]} {
  set tech_build $::env(TECH_BUILD)
}
set handoff_dir $build_dir/handoff
set corner $::env(HANDOFF_CORNER)
set subject $::env(HANDOFF_SUBJECT)
set latency $::env(HANDOFF_LATENCY)

if {$subject eq "view"} {
  foreach file [lsort [glob $tech_build/lib/$corner/*INVBUF*.lib]] {
    read_liberty $file
  }
  read_liberty $handoff_dir/${design}_$corner.lib

  # wrapper with the ports of the netlist
  set channel [open $handoff_dir/$design.v]
  set text [read $channel]
  close $channel
  if {![regexp "module $design \\((.*?)\\);\n(.*?)\n\n" $text -> header declarations]} {
    error "no module header for $design in $handoff_dir/$design.v"
  }
  set names [regsub -all {[\s,]+} [string trim $header] " "]
  set connections [join [lmap name $names {format ".%s(%s)" $name $name}] ", "]
  set wrapper $handoff_dir/work/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module wrapper ($header);\n$declarations\n $design u_$design ($connections);\nendmodule"
  close $channel
  read_verilog $wrapper
  link_design wrapper
} else {
  read_db $build_dir/final.odb
  foreach file [lsort [glob $tech_build/lib/$corner/*.lib]] {
    read_liberty $file
  }
  foreach macro [list $strip_master $staging_master] {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_spef $handoff_dir/${design}_$corner.spef
}

# The port budgets count from a register clocked the given latency after the
# clock pin. The view carries no derate, so the chip applies the block's.
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set groups {
  isp {isp_valid isp_row_start isp_frame_start isp_pixel[*]} input 425
  pose_in {pose_valid pose_last pose_data[*]} input 377
  pose_ready pose_ready output 377
  comp_line_start comp_line_start input 613
  comp_frame_start comp_frame_start input 613
  comp_pixel {comp_pixel_valid comp_pixel[*]} output 613
}
foreach {group ports direction budget} $groups {
  set ports [get_ports $ports]
  if {$direction eq "input"} {
    set_input_delay -clock clk -max [expr {$budget + $latency}] $ports
    set_input_delay -clock clk -min $latency $ports
  } else {
    set_output_delay -clock clk -max [expr {$budget - $latency}] $ports
    set_output_delay -clock clk -min [expr {-$latency}] $ports
  }
}

foreach {group ports direction budget} $groups {
  foreach side {max min} {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from [get_ports $ports] -path_delay $side] 0]
    } else {
      set path [lindex [find_timing_paths -to [get_ports $ports] -path_delay $side] 0]
    }
    if {$path eq ""} {
      error "no $side path for $group"
    }
    set line [format "RESULT %s %s %s %s slack %.1f" $subject $corner $group $side [expr {[$path slack] * 1e12}]]
    if {$direction eq "output"} {
      append line [format " arrival %.1f" [expr {[$path arrival] * 1e12}]]
    }
    puts $line
  }
}
