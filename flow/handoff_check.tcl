# usage: HANDOFF_DIR=DIR PNR flow/handoff_check.tcl

source flow/config.tcl
set handoff_dir $::env(HANDOFF_DIR)
set corners {ss ff tt}
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc present {file} {
  expr {[file isfile $file] && [file size $file] > 0}
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# The bit names of the ports that the module header of a netlist declares
# with the given directions.
proc netlist_ports {file directions} {
  set ports {}
  set in_module 0
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
      set in_module [expr {$module eq $::design}]
      continue
    }
    if {!$in_module} continue
    if {[regexp {^\s*endmodule} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} continue
    if {$direction ni $directions} continue
    if {$msb eq ""} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  return [lsort $ports]
}

# {pin clock} for every pin group of the design's cell in a Liberty file,
# bus members included
proc liberty_pins {file} {
  set pins {}
  set depth 0
  set in_cell 0
  set pin ""
  foreach line [split [read_text $file] \n] {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set in_cell [expr {$cell eq $::design}]
    }
    if {$in_cell && $pin eq "" && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set pin_depth $depth
      dict set pins $pin 0
    }
    if {$pin ne "" && [regexp {^\s*clock\s*:\s*true\s*;} $line]} {
      dict set pins $pin 1
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$depth <= 1} {
      set in_cell 0
    }
  }
  return $pins
}

proc compare {label expected found} {
  foreach name $expected {
    if {$name ni $found} {
      fail "$label: $name is a port of the netlist but missing"
    }
  }
  foreach name $found {
    if {$name ni $expected} {
      fail "$label: $name is not a port of the netlist"
    }
  }
}

# every view present
set views [list $design.gds $design.lef $design.v ${design}_pg.v ${design}_ss.spef ${design}_ff.spef $design.sdc]
foreach corner $corners {
  lappend views ${design}_$corner.lib
}
foreach view $views {
  set file $handoff_dir/$view
  if {![file isfile $file]} {
    fail "$view is missing"
  } elseif {[file size $file] == 0} {
    fail "$view is empty"
  }
}

set ports {}
if {[present $handoff_dir/$design.v]} {
  set ports [netlist_ports $handoff_dir/$design.v {input output inout}]
}
if {![llength $ports]} {
  fail "$design.v declares no port of $design"
}
set supplies {}
if {[present $handoff_dir/${design}_pg.v]} {
  set supplies [netlist_ports $handoff_dir/${design}_pg.v inout]
}
if {![llength $supplies]} {
  fail "${design}_pg.v declares no supply port"
}

# The abstract is read back on the technology LEF.
source flow/tech/lef.tcl
if {[catch {read_lef $handoff_dir/$design.lef} message]} {
  fail "$design.lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef holds no macro $design"
} else {
  set pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins $name
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {![llength $layers]} {
        fail "$design.lef: supply pin $name has no shape"
      }
      foreach layer [lsort -unique $layers] {
        if {$layer ni $supply_layers} {
          fail "$design.lef: supply pin $name on $layer, not on $supply_layers"
        }
      }
    } else {
      lappend pins $name
    }
  }
  compare $design.lef $ports [lsort $pins]
  if {[lsort $supply_pins] ne $supplies} {
    fail "$design.lef: supply pins [lsort $supply_pins], the netlist has $supplies"
  }

  set blocked {}
  foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
  }
  set blocked [lsort -unique $blocked]
  set tech [ord::get_db_tech]
  set lowest_supply [tcl::mathfunc::min {*}[lmap name $supply_layers {[$tech findLayer $name] getRoutingLevel}]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    if {[$layer getRoutingLevel] < $lowest_supply} {
      if {$name ni $blocked} {
        fail "$design.lef: no obstruction on the signal layer $name"
      }
    } elseif {$name in $blocked} {
      fail "$design.lef: obstruction on $name, above the signal layers"
    }
  }
}

# one timing view a corner, with every port and both clocks
foreach corner $corners {
  set view ${design}_$corner.lib
  if {![present $handoff_dir/$view]} continue
  set pins [liberty_pins $handoff_dir/$view]
  if {![dict size $pins]} {
    fail "$view: no pin of cell $design"
    continue
  }
  compare $view $ports [lsort [dict keys $pins]]
  foreach clock $clock_ports {
    if {![dict exists $pins $clock] || ![dict get $pins $clock]} {
      fail "$view: $clock is not a clock pin"
    }
  }
  if {[catch {read_liberty $handoff_dir/$view} message]} {
    fail "$view does not read: $message"
  }
}

if {$failures} {
  puts "$failures faults in the hand-off views of $handoff_dir"
  exit 1
}
puts "hand-off views of $handoff_dir: [llength $views] files, [llength $ports] ports in the netlist, the LEF and [llength $corners] timing views, supplies [join $supplies { }] on [join $supply_layers { }]"
