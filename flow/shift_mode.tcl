# The scan shift mode as a second set of scenes, so that repairs see the scan
# paths as sign-off times them. Setup in this mode has 5 ns and is left to
# reports; its hold is repaired with the functional mode's.
read_sdc -mode shift constraints/shift.sdc
foreach {corner folder} {slow ss fast ff} {
  set files [lsort [glob $tech_build/lib/$folder/*.lib]]
  foreach macro {fakeram7_2048x39 fakeram_256x128} {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  define_scene shift_$corner -mode shift -liberty $files
}
