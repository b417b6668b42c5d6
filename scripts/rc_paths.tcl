# usage: CHECK_LAYOUT=final.odb CHECK_SPEF=signoff.spef CHECK_OUT=DIR [CHECK_PATHS=10] PNR scripts/rc_paths.tcl

set layout $::env(CHECK_LAYOUT)
set spef $::env(CHECK_SPEF)
set out $::env(CHECK_OUT)
set count 10
if {[info exists ::env(CHECK_PATHS)]} {
  set count $::env(CHECK_PATHS)
}
foreach input [list $layout $spef] {
  if {![file readable $input] || [file size $input] == 0} {
    puts "FAIL missing or unreadable input $input"
    exit 1
  }
}
file mkdir $out
set tech_dir [file join [file dirname [info script]] .. flow tech]

read_db $layout
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set corner [sta::find_corner slow]
set worst 1000

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -corner slow] {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

# a path point is a pin or, at the ends, a port
proc point {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [get_ports $name]
  }
  return $pin
}

proc worst_end {endpoint} {
  return [lindex [sta::find_timing_paths -to [point $endpoint] -path_delay max -corner slow -group_path_count 1] 0]
}

# The same pins with the same edges, so that a path chosen under one set of
# parasitics can be timed under the other.
proc same_end {points endpoint} {
  set through {}
  foreach point [lrange $points 0 end-1] {
    lappend through -[lindex $point 1]_through [point [lindex $point 0]]
  }
  set edge [lindex $points end 1]
  return [lindex [sta::find_timing_paths {*}$through -${edge}_to [point $endpoint] -path_delay max \
    -corner slow -group_path_count 1] 0]
}

proc end_points {end} {
  set points {}
  foreach point [$end points] {
    set edge [expr {[string index [lindex [$point tag] 2] 0] eq "^" ? "rise" : "fall"}]
    set pin [$point pin]
    lappend points [list [get_full_name $pin] $edge [expr {[$point arrival] * 1e12}] \
      [get_property $pin slew_max_$edge] [get_property $pin direction]]
  }
  return $points
}

# The launching clock pin precedes the startpoint in the path's pins, which
# run from the endpoint back to the clock source.
proc launch_clock {end} {
  set pins [[$end path] pins]
  set start [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name [$end startpoint]]]
  set clock_pin [lindex $pins [expr {$start + 1}]]
  if {$clock_pin eq "" || [get_property $clock_pin direction] ne "input"} {
    return 0.0
  }
  return [get_property $clock_pin arrival_max_rise]
}

# one row per endpoint and path, then one per point
proc write_path {endpoint path parasitics end} {
  global end_channel point_channel corner
  if {$end eq ""} {
    puts "FAIL the $path path to $endpoint is not found under the $parasitics"
    exit 1
  }
  set clock_arrival [launch_clock $end]
  set data [expr {[$end data_arrival_time] * 1e12 - $clock_arrival}]
  puts $end_channel [join [list $endpoint $path $parasitics [format %.2f [expr {[$end slack] * 1e12}]] \
    [format %.2f $clock_arrival] [format %.2f [expr {[$end target_clk_delay] * 1e12}]] \
    [format %.2f [expr {[$end check_crpr] * 1e12}]] [format %.2f [expr {[$end margin] * 1e12}]] \
    [format %.2f $data]] "\t"]
  foreach point [end_points $end] {
    lassign $point pin edge arrival slew direction
    set net -
    set wire_cap -
    if {$direction eq "output"} {
      set net [get_full_name [get_nets -of_objects [point $pin]]]
      set wire_cap [format %.3f [expr {1e15 * [sta::Net_wire_capacitance [get_nets $net] $corner max]}]]
    }
    puts $point_channel [join [list $endpoint $path $parasitics $pin $direction $edge [format %.2f $arrival] \
      [format %.2f $slew] $net $wire_cap] "\t"]
  }
}

# estimate and extraction
estimate_parasitics -placement -spef_file $out/estimated.spef
if {[file exists $out/estimated_slow.spef]} {
  file rename -force $out/estimated_slow.spef $out/estimated.spef
  file delete -force {*}[glob -nocomplain $out/estimated_*.spef]
}
set estimated [endpoint_slacks]
read_spef $spef
set extracted [endpoint_slacks]

# endpoints that differ most among the worst after extraction
set ordered [lsort -real -stride 2 -index 1 $extracted]
set differences {}
foreach {endpoint slack} [lrange $ordered 0 [expr {2 * $worst - 1}]] {
  if {[dict exists $estimated $endpoint]} {
    lappend differences [list $endpoint [expr {[dict get $estimated $endpoint] - $slack}]]
  }
}
set endpoints {}
foreach row [lrange [lsort -real -decreasing -index 1 [lmap row $differences {list [lindex $row 0] [expr {abs([lindex $row 1])}]}]] 0 [expr {$count - 1}]] {
  lappend endpoints [lindex $row 0]
}
set channel [open $out/endpoints.txt w]
puts $channel "# endpoint estimated_ps extracted_ps"
foreach endpoint $endpoints {
  puts $channel [join [list $endpoint [format %.2f [dict get $estimated $endpoint]] \
    [format %.2f [dict get $extracted $endpoint]]] "\t"]
}
close $channel

set end_channel [open $out/path_ends.txt w]
puts $end_channel [join {# endpoint path parasitics slack launch_clock capture_clock crpr setup data} "\t"]
set point_channel [open $out/path_points.txt w]
puts $point_channel [join {# endpoint path parasitics pin direction edge arrival slew net wire_cap} "\t"]
file delete -force $out/paths.rpt
set report [open $out/paths.rpt w]
puts $report "# worst path of each endpoint under each parasitics, and that path under the other"
close $report

# worst paths under the extraction
set ext_points [dict create]
foreach endpoint $endpoints {
  set end [worst_end $endpoint]
  dict set ext_points $endpoint [end_points $end]
  write_path $endpoint extraction extraction $end
  set report [open $out/paths.rpt a]
  puts $report "\n# extraction, worst path to $endpoint"
  close $report
  report_checks -to [point $endpoint] -path_delay max -corner slow -format full_clock_expanded \
    -fields {cap slew input_pins nets fanout} -digits 2 >> $out/paths.rpt
}

# worst paths under the estimate, and the extraction's paths under it
estimate_parasitics -placement
set est_points [dict create]
foreach endpoint $endpoints {
  set end [worst_end $endpoint]
  dict set est_points $endpoint [end_points $end]
  write_path $endpoint estimate estimate $end
  set report [open $out/paths.rpt a]
  puts $report "\n# estimate, worst path to $endpoint"
  close $report
  report_checks -to [point $endpoint] -path_delay max -corner slow -format full_clock_expanded \
    -fields {cap slew input_pins nets fanout} -digits 2 >> $out/paths.rpt
  write_path $endpoint extraction estimate [same_end [dict get $ext_points $endpoint] $endpoint]
}

# the estimate's paths under the extraction
read_spef $spef
foreach endpoint $endpoints {
  write_path $endpoint estimate extraction [same_end [dict get $est_points $endpoint] $endpoint]
}
close $end_channel
close $point_channel

# placement density on a 10 um grid, macros taken off the free area
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set bin [expr {int(10 * $microns)}]
set cell_area [dict create]
set macro_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro_area" : "cell_area"}]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
      set width [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
      set height [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
      dict incr $kind $x,$y [expr {wide($width) * $height}]
    }
  }
}

# geometry of every net on the paths
set nets {}
foreach endpoint $endpoints {
  foreach points [list [dict get $ext_points $endpoint] [dict get $est_points $endpoint]] {
    foreach point $points {
      if {[lindex $point 4] eq "output"} {
        lappend nets [get_full_name [get_nets -of_objects [point [lindex $point 0]]]]
      }
    }
  }
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
    lappend routing_layers [$layer getName]
  }
}
set cut_names {}
foreach index [lrange [lsearch -all $routing_layers *] 0 end-1] {
  lappend cut_names V[expr {$index + 1}]
}
set channel [open $out/path_nets.txt w]
puts $channel [join [list # net driver pins hpwl_um routed_um density x y {*}$routing_layers {*}$cut_names] "\t"]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach name [lsort -unique $nets] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set xs {}
  set ys {}
  set driver -
  set origin {0 0}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
      set origin [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set hpwl [expr {($right - $left + $top - $bottom) / $microns}]

  # cells over free area in the bins that the pins span
  set cells 0
  set free 0
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
      set macro [expr {[dict exists $macro_area $x,$y] ? [dict get $macro_area $x,$y] : 0}]
      set free [expr {$free + wide($bin) * $bin - $macro}]
      if {[dict exists $cell_area $x,$y]} {
        set cells [expr {$cells + [dict get $cell_area $x,$y]}]
      }
    }
  }
  set density [expr {$free > 0 ? double($cells) / $free : 0.0}]

  # A wire segment extends half its width past each end, so its length is
  # the long side of the shape less the short side.
  set lengths [dict create]
  set vias [dict create]
  set routed 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set routed [expr {[$wire getLength] / $microns}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        if {[$shape getTechVia] ne "NULL"} {
          set lower [[$shape getTechVia] getBottomLayer]
        } else {
          set lower [[$shape getVia] getBottomLayer]
        }
        dict incr vias V[$lower getRoutingLevel]
      } else {
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set short [expr {min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
      }
    }
  }
  set row [list $name $driver [llength $xs] [format %.3f $hpwl] [format %.3f $routed] [format %.3f $density] \
    [format %.1f [expr {[lindex $origin 0] / $microns}]] [format %.1f [expr {[lindex $origin 1] / $microns}]]]
  foreach layer $routing_layers {
    lappend row [format %.3f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / $microns}]]
  }
  foreach cut $cut_names {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $channel [join $row "\t"]
}
close $channel

set channel [open $out/source.txt w]
puts $channel [file normalize $layout]
puts $channel [file normalize $spef]
puts $channel [get_property [get_clocks clk] period]
close $channel
puts "[llength $endpoints] endpoints and [llength [lsort -unique $nets]] nets written to $out"
