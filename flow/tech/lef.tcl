if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# The block configuration names the macros. A session that has not read it
# yet, such as a check on a bare DEF, reads it here.
if {![info exists ::macro_masters]} {
  source flow/config.tcl
}
foreach macro $::macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
