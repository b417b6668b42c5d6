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
  foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_spef $handoff_dir/${design}_$corner.spef
}

# The port budgets count from a register clocked the given latency after the
# clock pin. The view carries no derate, so the chip applies the block's.
dict for {clock period} $clock_periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $test_ports]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# the ports of the core clock, whose reference latency is given
set groups {}
foreach {group clock direction budget ports} $port_interfaces {
  if {$clock eq $core_clock} {
    lappend groups $group $ports $direction $budget
  }
}
foreach {group ports direction budget} $groups {
  set ports [get_ports $ports]
  if {$direction eq "input"} {
    set_input_delay -clock $core_clock -max [expr {$budget + $latency}] $ports
    set_input_delay -clock $core_clock -min $latency $ports
  } else {
    set_output_delay -clock $core_clock -max [expr {$budget - $latency}] $ports
    set_output_delay -clock $core_clock -min [expr {-$latency}] $ports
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
