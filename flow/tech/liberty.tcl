if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_build build/tech
if {[info exists ::env(TECH_BUILD)]} {
  set tech_build $::env(TECH_BUILD)
}

# the macros whose LEF the database holds
set macro_liberty {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_liberty $platform_dir/lib/NLDM/[$master getName].lib
    }
  }
}

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner folder} {slow ss fast ff} {
  foreach file [lsort [glob $tech_build/lib/$folder/*.lib]] {
    read_liberty -corner $corner $file
  }

  # the macros have one typical view, which serves both corners
  foreach file $macro_liberty {
    read_liberty -corner $corner $file
  }
}
