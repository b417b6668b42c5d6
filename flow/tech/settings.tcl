# barred cells
set channel [open [file dirname [info script]]/dont_use.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set cells [get_lib_cells -quiet [lindex $line 0]]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}
close $channel

# wire RC before extraction
source [file dirname [info script]]/layer_rc.tcl
