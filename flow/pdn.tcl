source flow/config.tcl
read_db $build_dir/2_taps.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the whole core, block pins on the top two layers
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set strap_[string tolower $layer]] width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset [expr {$pitch / 4}]
}

# Rows that end at a macro channel can run several um past the last strap of
# a net, since the strap pattern does not know where the channels are. A
# buffer on such a rail end draws its current through the thin rails alone
# (the VSS drop peaked at the north-west macro clock root this way). Each
# rail end that is more than half a pitch from its net's nearest strap gets
# a strap of its own just inside the row.
lassign $strap_m5 width pitch
set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($microns)}]
set core_right [expr {[$core xMax] / double($microns)}]
set strap_x [dict create]
for {set x [expr {$core_left + $pitch / 4}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
  dict lappend strap_x VSS $x
  dict lappend strap_x VDD [expr {$x + $pitch / 2}]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [expr {[$box xMin] / double($microns)}] [expr {[$box xMax] / double($microns)}]]
}
set rail_end_straps 0
foreach segment [lsort -unique $segments] {
  lassign $segment left right
  foreach {edge inward} [list $left 1 $right -1] {
    if {abs($edge - $core_left) < 0.01 || abs($edge - $core_right) < 0.01} continue
    foreach net {VSS VDD} {
      set hang $pitch
      foreach x [dict get $strap_x $net] {
        if {$x >= $left && $x <= $right} {
          set hang [expr {min($hang, abs($x - $edge))}]
        }
      }
      if {$hang <= $pitch / 2} continue
      # nearest place inside the row that keeps clear of the regular straps
      for {set inset $rail_end_strap_inset} {$inset < $pitch / 2} {set inset [expr {$inset + 0.048}]} {
        set x [expr {$edge + $inward * $inset}]
        set clear 1
        foreach other [concat [dict get $strap_x VSS] [dict get $strap_x VDD]] {
          if {abs($other - $x) < $rail_end_strap_clearance} {
            set clear 0
          }
        }
        if {$clear} break
      }
      add_pdn_stripe -grid core -layer M5 -width $width -pitch [expr {$core_right - $core_left}] \
        -offset [expr {$x - $core_left - $width / 2}] -number_of_straps 1 -nets $net
      incr rail_end_straps
    }
  }
}
puts "rail-end straps: $rail_end_straps"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# the macros' M4 rails run across their full width and meet the core's M5 straps in every orientation
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
