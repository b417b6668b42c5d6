# usage: RC_LAYOUT=final.odb RC_TABLE=nets.txt PNR flow/tech/layer_rc_nets.tcl

set layout $::env(RC_LAYOUT)
set table $::env(RC_TABLE)
if {![file readable $layout] || [file size $layout] == 0} {
  puts "FAIL missing or unreadable input $layout"
  exit 1
}
set tech_dir [file dirname [info script]]

read_db $layout
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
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

# Steiner length of each net as the placement estimate sees it
# One fF/um on every wire makes the estimated capacitance read as length in
# um. Nets that case analysis holds constant get no estimate.
set_wire_rc -signal -resistance 0.01 -capacitance 1.0
set_wire_rc -clock -resistance 0.01 -capacitance 1.0
set spef [file rootname $table]_steiner.spef
estimate_parasitics -placement -spef_file $spef
if {[file exists [file rootname $spef]_slow.spef]} {
  file rename -force [file rootname $spef]_slow.spef $spef
  file delete -force {*}[glob -nocomplain [file rootname $spef]_*.spef]
}
if {![file exists $spef]} {
  puts "FAIL no estimated SPEF written"
  exit 1
}
set steiner [dict create]
set names [dict create]
set scale {}
set channel [open $spef]
while {[gets $channel line] >= 0} {
  if {[regexp {^\*C_UNIT (\S+) (FF|PF)$} $line -> value unit]} {
    set scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
  } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key cap]} {
    if {[dict exists $names $key]} {
      set key [dict get $names $key]
    }
    dict set steiner $key [expr {$cap * $scale}]
  }
}
close $channel
if {$scale eq "" || [dict size $steiner] == 0} {
  puts "FAIL no unit or no net in the estimated SPEF"
  exit 1
}
file delete $spef

# routed length per layer and vias per cut layer
# A wire segment extends half its width past each end, so its length is
# the long side of the shape less the short side.
set channel [open $table w]
puts $channel "# net kind steiner_um [join $routing_layers { }] [join $cut_names { }]"
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set written 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create]
  set vias [dict create]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      if {[$shape getTechVia] ne "NULL"} {
        set bottom [[$shape getTechVia] getBottomLayer]
      } else {
        set bottom [[$shape getVia] getBottomLayer]
      }
      dict incr vias V[$bottom getRoutingLevel]
    } else {
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      set layer [[$shape getTechLayer] getName]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $long - $short}]
    }
  }
  set name [string map {\\ {}} [$net getName]]
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set length -
  if {[dict exists $steiner $name]} {
    set length [format %.3f [dict get $steiner $name]]
  }
  set row [list $name $kind $length]
  foreach layer $routing_layers {
    set value 0
    if {[dict exists $lengths $layer]} {
      set value [dict get $lengths $layer]
    }
    lappend row [format %.3f [expr {$value / $microns}]]
  }
  foreach cut $cut_names {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  puts $channel [join $row " "]
  incr written
}
close $channel
if {$written == 0} {
  puts "FAIL $layout has no routed net"
  exit 1
}
puts "$written routed nets written to $table"
