source flow/config.tcl
source eco/eco3/config.tcl
source tools/eco_options.tcl
read_db $eco_start_dir/final.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
foreach setting $repair_settings {
  eval $setting
}

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

# Nets that the change creates or rewires are estimated from the placement,
# and every other net keeps the extraction of the frozen sign-off run.
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach {corner name} $::eco_spef_corners {
    read_spef -corner $corner $::eco_parasitics_dir/$name.spef
  }
}
load_parasitics

# the cones of the changed endpoints and the new registers, from the
# synthesized netlists
set endpoints {}
set leaves {}
set gates {}
set registers {}
set channel [open $eco_cones]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    endpoint { lappend endpoints [lrange $fields 1 end] }
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
    gate { lappend gates [lrange $fields 1 end] }
    register { lappend registers [lrange $fields 1 end] }
  }
}
close $channel
if {[llength $endpoints] == 0} {
  error "no changed endpoint in $eco_cones"
}

proc eco_name {name} {
  set split [string last . $name]
  return "[string range $name 0 $split]$::eco_prefix[string trimleft [string range $name [expr {$split + 1}] end] _]"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# slack through the changed registers
set new_registers [dict create]
foreach register $registers {
  dict set new_registers [lindex $register 0] 1
}
set changed_pins {}
set changed_insts {}
foreach endpoint $endpoints {
  if {[dict exists $new_registers [lindex $endpoint 0]]} continue
  lassign $endpoint inst_name pin
  if {$inst_name eq "port"} {
    lappend changed_pins [get_ports $pin]
  } else {
    lappend changed_pins [get_pins $inst_name/$pin]
    lappend changed_insts [get_cells $inst_name]
  }
}
set report_file $build_dir/reports/eco_change.txt
file mkdir $build_dir/reports
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
}
proc worst_through {label side} {
  note [format "%-24s %s through the change %7.1f ps, in the block %7.1f ps" $label \
    [dict get {max setup min hold} $side] [worst_slack $side $::changed_pins $::changed_insts] [worst_slack $side]]
}
proc worst_slack {side {to {}} {from {}}} {
  set worst 1e9
  set searches {{}}
  if {[llength $to]} {
    set searches [list [list -to $to] [list -from $from]]
  }
  foreach search $searches {
    foreach path [find_timing_paths -path_delay $side {*}$search -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
worst_through "frozen layout" max
worst_through "frozen layout" min

# placement of every cell before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Fillers are taken out for the new cells and put back where they still fit,
# under their own names, so that the rows keep their start cells.
set fillers {}
foreach inst [$block getInsts] {
  if {[matches [[$inst getMaster] getName] $filler_cells]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# New registers keep their synthesized names, take the clock and scan enable
# of their sibling and enter its scan chain just ahead of it. They start at
# the sibling's place.
set added {}
set is_added [dict create]
set added_registers {}
foreach register $registers {
  lassign $register name synthesized sibling_name
  set twin [dict get $eco_scan_twins $synthesized]
  set sibling [find_inst $sibling_name]
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block [eco_name $name]]
  [$inst findITerm QN] connect $output
  set sibling_scan [$sibling findITerm SI]
  set scan_net [$sibling_scan getNet]
  $sibling_scan disconnect
  $sibling_scan connect $output
  [$inst findITerm SI] connect $scan_net
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend added_registers $inst
  dict set is_added $name 1
  note "new register $name ($twin) beside $sibling_name, ahead of it in its scan chain"
}

# leaf nets of the copied cones: register and macro outputs and ports
set net_map [dict create]
dict for {net leaf} $leaves {
  switch [lindex $leaf 0] {
    register {
      set iterm [[find_inst [lindex $leaf 1]] findITerm [lindex $leaf 2]]
      set target [$iterm getNet]
    }
    port {
      set target [[$block findBTerm [lindex $leaf 1]] getNet]

      # The logic of an input port hangs on its port buffer, so a cone takes
      # the buffer's output too and the port keeps a buffer alone.
      set loads [$target getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[matches [[$buffer getMaster] getName] $eco_chain_masters]} {
          set target [[$buffer findITerm Y] getNet]
        }
      }
    }
    default {
      error "leaf $net of kind [lindex $leaf 0] is not handled"
    }
  }
  if {$target eq "NULL"} {
    error "leaf $net has no net in the layout"
  }
  dict set net_map $net $target
}

# new gates, with new nets for their outputs
foreach gate $gates {
  set master [$db findMaster [lindex $gate 1]]
  set inst [odb::dbInst_create $block $master [eco_name [lindex $gate 0]]]
  lappend added $inst
  dict set is_added [$inst getName] 1
  foreach {pin net} [lrange $gate 2 end] {
    if {![dict exists $net_map $net]} {
      dict set net_map $net [odb::dbNet_create $block [eco_name $net]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net]
  }
}

# Each changed endpoint takes the new cone. A run of buffers ahead of its pin
# (hold padding) stays, and the head of the run moves to the new net.
set old_nets {}
set rewired 0
foreach endpoint $endpoints {
  lassign $endpoint inst_name pin net
  if {$inst_name eq "port"} {
    error "output port $pin changed, which this script does not rewire"
  }
  set head [[find_inst $inst_name] findITerm $pin]
  if {[$head getNet] eq "NULL"} {
    $head connect [dict get $net_map $net]
    incr rewired
    continue
  }
  while 1 {
    set driver_net [$head getNet]
    if {[llength [$driver_net getITerms]] != 2 || [llength [$driver_net getBTerms]] != 0} break
    set driver ""
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![matches [[$driver getMaster] getName] $eco_chain_masters]} break
    set head [$driver findITerm A]
  }
  lappend old_nets [[$head getNet] getName]
  $head disconnect
  $head connect [dict get $net_map $net]
  incr rewired
}

# sweep of the gates that no longer drive anything
set removed {}
set lost_pins [dict create]
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets end]]
  set old_nets [lrange $old_nets 0 end-1]
  if {$net eq "NULL"} continue
  dict set lost_pins [$net getName] 1
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  if {$driver ne "" && ![matches [[$driver getMaster] getName] $eco_sequential_masters]
      && ![$driver isDoNotTouch]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend old_nets [[$iterm getNet] getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "endpoints rewired: $rewired, gates added: [llength $added], gates removed: [llength $removed]"

# New cells start at the mean place of the pins that they reach, placed cells
# first, then each other in a few passes.
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[$inst getPlacementStatus] eq "NONE"} {
    return {}
  }
  return [$inst getLocation]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[lsearch -exact $added_registers $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set place [pin_place $other]
        if {[llength $place]} {
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell [$inst getName] reaches no placed pin"
  }
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_added [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
load_parasitics
worst_through "after the change" max
worst_through "after the change" min

# Setup is repaired in the functional mode alone, as in the flow, and hold in
# both modes to the routed block's margin, since the parasitics are sign-off's.
if {!$eco_repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Repair may size and move only the cells of the change and buffer only the
# nets that reach them. Every other cell and net of the start layout is kept,
# because the margin would otherwise also be spent on paths that the change
# does not touch.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept_cells $inst
    }
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set reaches_change 0
  foreach iterm [$net getITerms] {
    if {![dict exists $before [[$iterm getInst] getName]]} {
      set reaches_change 1
      break
    }
  }
  if {!$reaches_change} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
note "kept for repair: [llength $kept_cells] cells, [llength $kept_nets] nets"

foreach setting $eco_repair_settings {
  eval $setting
}
set_max_fanout $eco_max_fanout [current_design]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_setup_repair_options
worst_through "after repair" max
source flow/shift_mode.tcl
load_parasitics
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  set start [dict get $before $name]
  if {[lindex $start 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
worst_through "after repair" min

# the placement round's result, from which the change's stage margin counts
write_db $build_dir/eco_placed.odb

# fillers back where they fit, the rest of the gaps filled anew
set taken [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
filler_placement -prefix $eco_filler_prefix $filler_cells
global_connect
note "fillers: [llength $fillers] removed, $restored put back"

# what changed against the start
set added_names {}
set removed_names {}
set resized_names {}
set moved_names {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    lappend added_names $name
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized_names $name
  } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved_names $name
  }
}
foreach name [dict keys $before] {
  if {![dict exists $now $name]} {
    lappend removed_names $name
  }
}

# new wires for every net of a new, resized or moved cell and for the nets
# that lost pins
set touched [dict create]
foreach name [concat $added_names $resized_names $moved_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $lost_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose
check_placement

detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1

# changed registers and the cells of the change
note "changed endpoints: [llength $endpoints]"
foreach endpoint $endpoints {
  note "  [lindex $endpoint 0]/[lindex $endpoint 1]"
}
note "registers added: [llength $added_registers]"
foreach inst $added_registers {
  note "  added register [$inst getName]"
}
note "cells added: [llength [lsearch -all -inline -not -glob $added_names ${eco_filler_prefix}*]] (and [llength [lsearch -all -inline -glob $added_names ${eco_filler_prefix}*]] fillers)"
foreach name $added_names {
  if {![string match ${eco_filler_prefix}* $name]} {
    note "  added [[[$block findInst $name] getMaster] getName] $name"
  }
}
set removed_logic {}
foreach name $removed_names {
  if {![matches [lindex [dict get $before $name] 0] $filler_cells]} {
    lappend removed_logic $name
  }
}
note "cells removed: [llength $removed_logic] (and [expr {[llength $removed_names] - [llength $removed_logic]}] fillers)"
foreach name $removed_logic {
  note "  removed [lindex [dict get $before $name] 0] $name"
}
note "cells resized: [llength $resized_names]"
foreach name $resized_names {
  note "  resized $name [lindex [dict get $before $name] 0] -> [[[$block findInst $name] getMaster] getName]"
}
note "cells moved: [llength $moved_names]"
foreach name $moved_names {
  note "  moved $name"
}
note "nets rerouted: [dict size $touched]"

write_db $build_dir/11_eco.odb
write_def $build_dir/11_eco.def

# timing on the routed change
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_route.spef
read_spef $build_dir/eco_route.spef
worst_through "routed" min
note "run time: [expr {[clock seconds] - $started}] s"
close $report
