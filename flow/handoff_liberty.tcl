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

# One corner's Liberty alone. With several corners loaded, the model takes
# the slow clock-to-output at the fast corner too and hides hold misses at
# the chip level.
read_db $build_dir/final.odb
foreach file [lsort [glob $tech_build/lib/$corner/*.lib]] {
  read_liberty $file
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# the typical view shares the one extraction of the kit's rules
if {$corner eq "tt"} {
  read_spef $handoff_dir/${design}_ss.spef
} else {
  read_spef $handoff_dir/${design}_$corner.spef
}

# The model is written without set_driving_cell. A driver on the clock port
# would be counted into every arc of the model, about 25 ps, and the chip's
# own drivers are timed at the chip level.
set channel [open $sdc_file]
set lines [split [read $channel] \n]
close $channel
set model_lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $model_lines] == [llength $lines]} {
  error "no set_driving_cell line found in $sdc_file"
}
set model_sdc $handoff_dir/work/model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $model_lines \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/work/${design}_$corner.lib

# commit and layout in the library's comment
set channel [open $handoff_dir/work/${design}_$corner.lib]
set text [read $channel]
close $channel
set recorded [regsub {comment\s*:\s*"[^"]*"\s*;} $text "comment : \"$::env(HANDOFF_SOURCE)\";" text]
if {!$recorded} {
  error "no library comment to record the source in"
}
set channel [open $handoff_dir/${design}_$corner.lib w]
puts -nonewline $channel $text
close $channel
