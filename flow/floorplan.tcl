source flow/config.tcl
source $tech_dir/lef.tcl
source $tech_dir/liberty.tcl

read_verilog $netlist
link_design $design
# scan paths are timed too, so that shift gets its hold repair
set ::scan_pins_free 1
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# macros by master
set strip_macros {}
set staging_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $strip_master} {
    lappend strip_macros $inst
  } elseif {$master eq $staging_master} {
    lappend staging_macros $inst
  }
}
if {[llength $strip_macros] != $strip_macro_count || [llength $staging_macros] != $staging_macro_count} {
  error "expected $strip_macro_count $strip_master and $staging_macro_count $staging_master,\
    found [llength $strip_macros] and [llength $staging_macros]"
}

# cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# core outline
set strip_master_obj [$db findMaster $strip_master]
set strip_width [expr {[$strip_master_obj getWidth] / 1000.0}]
set strip_height [expr {[$strip_master_obj getHeight] / 1000.0}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {sqrt($core_area / $core_aspect)}]
  set core_height [expr {$core_width * $core_aspect}]
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]

# height of a macro's clock pin above its origin in R0, where all its signal
# pins lie on one M4 pitch
proc pin_height {master} {
  set box [[$master findMTerm $::macro_clock_pin] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# distance by which a macro at y must come down to put its M4 pins on tracks
proc off_track {y master flipped} {
  lassign $::pin_track_m4 offset pitch
  set pin [pin_height $master]
  if {$flipped} {
    set pin [expr {[$master getHeight] / 1000.0 - $pin}]
  }
  set error [expr {fmod($y + $pin - $offset, $pitch)}]
  if {$error < 0} {
    set error [expr {$error + $pitch}]
  }
  return [expr {round($error * 1000) % round($pitch * 1000) / 1000.0}]
}

# The macro rows are flush with the core edge that lies die_margin inside the
# die. The rows of cells start on the last boundary before it where two sites
# meet three M1 tracks and rows meet the M2 tracks, and the north row comes
# down from the top row by as little as puts its pins on the M4 tracks. The
# die then ends die_margin above the north macros.
if {[off_track $die_margin $strip_master_obj 1] > 1e-6} {
  error "die_margin $die_margin leaves the south macros' pins off the M4 tracks"
}
set core_left [snap_down $die_margin [expr {2 * $site_width}]]
set core_bottom [snap_down $die_margin $row_height]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set north_y [expr {$core_top - $strip_height}]
set north_y [expr {$north_y - [off_track $north_y $strip_master_obj 0]}]
set south_y $die_margin
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$north_y + $strip_height + $die_margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tech_dir/tracks.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# strip rows: slot group g holds macros 2g and 2g+1, the first half of the
# groups north and the second half south
set columns [expr {$strip_macro_count / 4}]
set strip_pitch [snap_up [expr {$strip_width + $macro_spacing}] $site_width]
set channel [snap_up $pin_channel $site_width]
set group_width [expr {2 * $strip_pitch + $channel}]
set row_left [snap [expr {$core_left + ($core_width - $columns * $group_width) / 2}] $site_width]
foreach inst $strip_macros {
  if {![regexp $macro_index_pattern [$inst getName] -> index]} {
    error "no bank index in [$inst getName]"
  }
  set group [expr {$index / 2}]
  set parity [expr {$index % 2}]
  set column [expr {$group % $columns}]
  set x [expr {$row_left + $column * $group_width}]
  if {$parity == 1} {
    set x [expr {$x + $strip_pitch + $channel}]
  }
  # pins face the group's channel, read data face the spine
  if {$group < $columns} {
    set orientation [expr {$parity == 0 ? "MY" : "R0"}]
    set y $north_y
  } else {
    set orientation [expr {$parity == 0 ? "R180" : "MX"}]
    set y $south_y
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# staging pair at the west end of the spine, pins facing each other
set staging_master_obj [$db findMaster $staging_master]
set staging_width [expr {[$staging_master_obj getWidth] / 1000.0}]
set staging_height [expr {[$staging_master_obj getHeight] / 1000.0}]
set spine_bottom [expr {$south_y + $strip_height}]
set spine_top $north_y
set staging_y [snap [expr {($spine_bottom + $spine_top - $staging_height) / 2}] $row_height]
set staging_y [expr {$staging_y - [off_track $staging_y $staging_master_obj 0]}]
foreach inst $staging_macros {
  if {![regexp $macro_index_pattern [$inst getName] -> index]} {
    error "no bank index in [$inst getName]"
  }
  set x $row_left
  set orientation MY
  if {$index == 1} {
    set x [expr {$row_left + [snap_up $staging_width $site_width] + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $staging_y] -orientation $orientation -exact
}
foreach inst [concat $strip_macros $staging_macros] {
  $inst setPlacementStatus FIRM
}

# pin sides
set core_centre [expr {$die_width / 2}]
set west_east_range [format "%.3f-%.3f" [expr {$spine_bottom + $pin_inset_spine}] [expr {$spine_top - $pin_inset_spine}]]
set north_range [format "%.3f-%.3f" [expr {$core_centre - $pin_span_north / 2}] [expr {$core_centre + $pin_span_north / 2}]]
set south_range [format "%.3f-%.3f" [expr {$core_centre - $pin_span_south / 2}] [expr {$core_centre + $pin_span_south / 2}]]
set ranges [dict create left $west_east_range right $west_east_range top $north_range bottom $south_range]
set placed_ports {}
dict for {side patterns} $pin_sides {
  set range [dict get $ranges $side]
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:$range
  set placed_ports [concat $placed_ports $names]
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no side"
  }
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
