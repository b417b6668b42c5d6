# The scan shift mode as a second set of scenes, so that repairs see the scan
# paths as sign-off times them. Setup in this mode has 5 ns and is left to
# reports; its hold is repaired with the functional mode's.
read_sdc -mode shift $shift_sdc_file
foreach {corner folder} {slow ss fast ff} {
  set files [lsort [glob $tech_build/lib/$folder/*.lib]]
  lappend files {*}$macro_liberty
  define_scene shift_$corner -mode shift -liberty $files
}
