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
set mode $::env(HANDOFF_MODE)

# The constraints are read as sign-off reads them, at the slow corner, and
# written flat. The port delays then name the register that the sign-off
# procedures chose at the mean clock arrival, and the file needs none of them.
read_db $build_dir/final.odb
foreach file [lsort [glob $tech_build/lib/ss/*.lib]] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_spef $handoff_dir/${design}_ss.spef

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $sdc_file
  set output $handoff_dir/$design.sdc
} else {
  read_sdc $shift_sdc_file
  set output $handoff_dir/${design}_$mode.sdc
}
report_worst_slack -max
report_worst_slack -min

write_sdc $handoff_dir/work/$mode.sdc
set channel [open $handoff_dir/work/$mode.sdc]
set first [gets $channel]
set rest [read $channel]
close $channel
set channel [open $output w]
puts $channel $first
puts $channel "# $::env(HANDOFF_SOURCE), mode $mode"
puts -nonewline $channel $rest
close $channel
