source flow/config.tcl
read_db $build_dir/6_scan_stitch.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
# scan paths are timed too, so that shift gets its hold repair
set ::scan_pins_free 1
read_sdc $sdc_file
foreach setting $repair_settings {
  eval $setting
}
estimate_parasitics -placement

# a buffer at every port, then electrical repair
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design
source flow/long_nets.tcl
size_long_net_drivers $long_net_length $long_net_drive

# Every port keeps the buffer at its pin, which timing repair would
# otherwise be free to take out when it rebuffers a port net. The input
# buffers of the listed interfaces drive long nets, so they get full drive.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set strong 0
  foreach {name clock direction budget ports} $port_interfaces {
    if {$name in $edge_buffer_interfaces && [$bterm getName] in [get_full_name [get_ports $ports]]} {
      set strong 1
    }
  }
  set found 0
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![regexp {^BUFx\d+f?_(ASAP7_75t_\w+)$} [[$buffer getMaster] getName] -> suffix]} continue
    if {$strong} {
      replace_cell [$buffer getName] BUFx${long_net_drive}f_$suffix
    }
    set_dont_touch [get_cells [$buffer getName]]
    incr held
    set found 1
  }
  if {$strong && !$found} {
    error "port [$bterm getName] has no input buffer"
  }
}
puts "port buffers held at their pins: $held"

detailed_placement

# timing repair, with SLVT kept for later stages unless the settings free it
if {!$repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# every cell and macro on the supply
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins unconnected"
}

# reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -path_group $core_clock -group_path_count 20 -format end
report_checks -path_delay max -path_group $core_clock -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area

write_verilog $build_dir/placed.v
write_db $build_dir/7_placed.odb
write_def $build_dir/7_placed.def
file copy -force $build_dir/7_placed.def $build_dir/placed.def
