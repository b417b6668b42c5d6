source flow/config.tcl
source eco/eco2/config.tcl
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

# Nets that the change creates are estimated from the placement, and every
# other net keeps the extraction of the start layout's sign-off run.
proc load_parasitics {} {
  estimate_parasitics -placement
  foreach {corner name} $::eco_spef_corners {
    read_spef -corner $corner $::eco_parasitics_dir/$name.spef
  }
}

proc arrival {pin {scene slow}} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($::core_clock \\^\\) r\\s+(-?\\d\[\\d.\]*):(-?\\d\[\\d.\]*)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "no arrival of $::core_clock at $pin"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the gates of the synthesized netlist and the macros that they clock
set gates {}
set channel [open $eco_gates]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] kind gate master macro
  if {$kind ne "gate"} {
    error "unparsed line in $eco_gates: $line"
  }
  lappend gates [list [string map {[ \\[ ] \\]} $gate] $master [string map {[ \\[ ] \\]} $macro]]
}
close $channel
if {[llength $gates] == 0} {
  error "no gate in $eco_gates"
}

set report_file $build_dir/reports/eco_change.txt
file mkdir $build_dir/reports
set report [open $report_file w]
proc note {text} {
  puts $text
  puts $::report $text
}

# worst slack at the gates' enables and on the macro read paths
proc gate_pins {} {
  set pins {}
  foreach gate $::gates {
    set inst [[ord::get_db_block] findInst [lindex $gate 0]]
    if {$inst ne "NULL"} {
      lappend pins [get_pins [lindex $gate 0]/ENA]
    }
  }
  return $pins
}
proc macro_cells {} {
  return [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
}
proc worst_slack {side args} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $::eco_scenes {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
set eco_scenes {slow fast}
proc worst_slack_scenes {side scenes} {
  set saved $::eco_scenes
  set ::eco_scenes $scenes
  set worst [worst_slack $side]
  set ::eco_scenes $saved
  return $worst
}
proc worst_paths {label {sides {max min}}} {
  foreach side $sides {
    set name [dict get {max setup min hold} $side]
    set at_gates [expr {[llength [gate_pins]] ? [format %.1f [worst_slack $side -to [gate_pins]]] : "-"}]
    note [format "%-22s %-5s gate enables %7s ps, macro read paths %7.1f ps, macro inputs %7.1f ps, block %7.1f ps" \
      $label $name $at_gates [worst_slack $side -from [macro_cells]] [worst_slack $side -to [macro_cells]] \
      [worst_slack $side]]
  }
}
load_parasitics
worst_paths "release 1.1 layout"

# the macros' clock arrivals before the change, by the placement estimate,
# which the trimmed trees are judged by
estimate_parasitics -placement
set macro_arrival [dict create]
foreach gate $gates {
  set macro [lindex $gate 2]
  foreach scene {slow fast} {
    dict set macro_arrival $macro $scene [arrival $macro/$macro_clock_pin $scene]
  }
}
proc shift_of {macro {scene slow}} {
  return [expr {[arrival $macro/$::macro_clock_pin $scene] - [dict get $::macro_arrival $macro $scene]}]
}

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

# Each gate's test enable joins the scan enable net of the nearest scan flop
# or clock gate.
set test_enables {}
foreach inst [$block getInsts] {
  if {[matches [[$inst getMaster] getName] {ICG* SDF*}]} {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    lappend test_enables [list [$iterm getNet] $x $y]
  }
}

# Each gate takes the place of the leaf buffer that drove its macro's clock
# pin, and stands beside the pin.
set added {}
set is_added [dict create]
set lost_pins [dict create]
set groups [dict create]
foreach gate $gates {
  lassign $gate gate_name master_name macro_name
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "no macro $macro_name in the layout"
  }
  set clock_pin [$macro findITerm $macro_clock_pin]
  set leaf_net [$clock_pin getNet]
  set leaf [driver_of $leaf_net]
  if {$leaf eq "" || [llength [$leaf_net getITerms]] != 2 || ![matches [[$leaf getMaster] getName] {BUF*}]} {
    error "the clock pin of $macro_name is not driven by a leaf buffer of its own"
  }
  set group_net [[$leaf findITerm A] getNet]
  set root [driver_of $group_net]
  dict lappend groups [$root getName] $macro_name
  dict set lost_pins [$group_net getName] 1
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net

  set inst [odb::dbInst_create $block [$db findMaster $master_name] $gate_name]
  lappend added $inst
  dict set is_added $gate_name 1
  set gated [odb::dbNet_create $block "[string range $gate_name 0 end-6].gated_clk"]
  $gated setSigType CLOCK
  [$inst findITerm GCLK] connect $gated
  $clock_pin connect $gated
  [$inst findITerm CLK] connect $group_net
  [$inst findITerm ENA] connect [[$macro findITerm ce_in] getNet]
  dict set lost_pins [[[$macro findITerm ce_in] getNet] getName] 1

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set offset [expr {round($eco_gate_offset * 1000)}]
  set width [[$inst getMaster] getWidth]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + $offset}]
  } else {
    set x [expr {[$box xMin] - $offset - $width}]
  }
  $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED

  set nearest ""
  set distance 1e12
  foreach entry $test_enables {
    lassign $entry net enable_x enable_y
    set gap [expr {abs($enable_x - $pin_x) + abs($enable_y - $pin_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $net
    }
  }
  [$inst findITerm SE] connect $nearest
  dict set lost_pins [$nearest getName] 1
}
global_connect

# only the new cells move
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::is_added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new

# Each group tree is trimmed until every macro of the group comes back near
# its release 1.1 arrival: a buffer of the group tree is removed, or sized
# one step, whichever leaves the largest difference in the group smallest.
# The feeders stand 90 um apart, which leaves room to take one out.
proc group_shifts {members {scenes {slow fast}}} {
  estimate_parasitics -placement
  set shifts {}
  foreach scene $scenes {
    lappend shifts {*}[lmap macro $members {shift_of $macro $scene}]
  }
  return $shifts
}
proc worst_shift {shifts} {
  return [tcl::mathfunc::max {*}[lmap shift $shifts {expr {abs($shift)}}]]
}

proc resized {inst step} {
  set sizes $::eco_tree_sizes
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes $next]
}

# buffers of the group tree from the root up to its tap
proc feed_chain {root} {
  set chain [list $root]
  set inst $root
  while 1 {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match macro_clock_* [$driver getName]]} break
    lappend chain $driver
    set inst $driver
  }
  return $chain
}

# a buffer of the chain is bypassed: its loads move to its input net
proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  return [list $input $output $loads]
}
proc restore {bypassed} {
  lassign $bypassed input output loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# A gate whose macro comes out of step with the rest of its group is tried
# at points toward the group root, since the rows beside some pins are full
# and a long wire from the root to the gate costs more than one from the
# gate to the pin.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set gate_of [dict create]
foreach gate $gates {
  dict set gate_of [lindex $gate 2] [lindex $gate 0]
}
dict for {root_name members} $groups {
  if {[llength $members] < 3} continue
  set shifts [group_shifts $members slow]
  set middle [median $shifts]
  lassign [[$block findInst $root_name] getLocation] root_x root_y
  foreach macro $members shift $shifts {
    if {abs($shift - $middle) <= $eco_arrival_tolerance} continue
    set inst [$block findInst [dict get $gate_of $macro]]
    set start [$inst getLocation]
    set best [list $start [expr {abs($shift - $middle)}]]
    foreach share $eco_gate_shares {
      lassign $start x y
      $inst setLocation [expr {round($x + $share * ($root_x - $x))}] [expr {round($y + $share * ($root_y - $y))}]
      legalize_new
      estimate_parasitics -placement
      set trial [expr {abs([shift_of $macro] - $middle)}]
      if {$trial < [lindex $best 1]} {
        set best [list [$inst getLocation] $trial]
      }
    }
    $inst setLocation {*}[lindex $best 0]
    legalize_new
    note [format "gate of %s placed %.1f um from its first place, %.1f ps off its group's median" $macro \
      [expr {(abs([lindex $best 0 0] - [lindex $start 0]) + abs([lindex $best 0 1] - [lindex $start 1])) / 1000.0}] [lindex $best 1]]
  }
}

# A buffer is sized up only where the larger cell fits in its place, so
# that no start cell moves.
proc occupancy {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  return $rows
}
proc fits {inst master} {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [expr {$left + [$master getWidth]}]
  if {![dict exists $::rows [$box yMin]]} {
    return 0
  }
  foreach span [dict get $::rows [$box yMin]] {
    lassign $span other_left other_right name
    if {$name ne [$inst getName] && $other_left < $right && $other_right > $left} {
      return 0
    }
  }
  return 1
}
set rows [occupancy]

set resized_tree {}
set removed_tree {}
set rewired_tree {}
dict for {root_name members} $groups {
  set root [$block findInst $root_name]
  set shifts [group_shifts $members]
  set worst [worst_shift $shifts]
  note [format "group %s: %d macros %.1f to %.1f ps later than in release 1.1 with the gates in" $root_name \
    [llength $members] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  for {set step 0} {$step < $eco_tree_steps && $worst > $eco_arrival_tolerance} {incr step} {
    set best ""
    set best_worst $worst
    set chain [feed_chain $root]

    # A feeder is taken out only where no local step helps, because the
    # estimate reads the longer wire that it leaves slower than extraction.
    foreach phase {local feeder} {
      # a buffer of the group tree taken out, with the buffer ahead of it at
      # each size; the first feeder stays, since its input is a register tree
      # net
      foreach inst [lrange $chain 0 end-1] {
        set feeder [string match *_feed* [$inst getName]]
        if {$feeder != ($phase eq "feeder")} continue
        set bypassed [bypass $inst]
        set driver [driver_of [lindex $bypassed 0]]
        set master [$driver getMaster]
        foreach size [concat [list [$master getName]] $eco_tree_sizes] {
          if {[lsearch -exact $eco_tree_sizes [$master getName]] < 0 && $size ne [$master getName]} continue
          if {$driver eq [lindex $chain end] && $size ne [$master getName]} continue
          if {![fits $driver [$db findMaster $size]]} continue
          $driver swapMaster [$db findMaster $size]
          set trial [worst_shift [group_shifts $members]]
          if {$trial < $best_worst} {
            set best [list remove $inst $driver $size]
            set best_worst $trial
          }
        }
        $driver swapMaster $master
        restore $bypassed
      }

      # A buffer one size up or down. The first feeder keeps its size, since
      # its input loads a register tree net, whose registers set the port
      # budgets.
      foreach inst [lrange $chain 0 end-1] {
        if {$phase eq "feeder"} break
        foreach direction {1 -1} {
          set size [resized $inst $direction]
          if {$size eq "" || ![fits $inst [$db findMaster $size]]} continue
          set master [$inst getMaster]
          $inst swapMaster [$db findMaster $size]
          set trial [worst_shift [group_shifts $members]]
          $inst swapMaster $master
          if {$trial < $best_worst} {
            set best [list resize $inst $size]
            set best_worst $trial
          }
        }
      }
      if {$best ne "" && $worst - $best_worst >= 0.5} break
    }

    if {$best eq "" || $worst - $best_worst < 0.5} break
    if {[lindex $best 0] eq "remove"} {
      lassign $best kind inst driver size
      set name [$inst getName]
      lassign [bypass $inst] input output loads
      dict set lost_pins [$input getName] 1
      foreach iterm $loads {
        lappend rewired_tree [[$iterm getInst] getName]
      }
      if {$inst eq $root} {
        set root $driver
      }
      lappend removed_tree $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      if {[[$driver getMaster] getName] ne $size} {
        $driver swapMaster [$db findMaster $size]
        lappend resized_tree [$driver getName]
        set rows [occupancy]
      }
      note [format "  removed %s, %s at %s: largest difference %.1f ps" $name [$driver getName] $size $best_worst]
    } else {
      lassign $best kind inst size
      $inst swapMaster [$db findMaster $size]
      lappend resized_tree [$inst getName]
      set rows [occupancy]
      note [format "  %s to %s: largest difference %.1f ps" [$inst getName] $size $best_worst]
    }
    set worst [worst_shift [group_shifts $members]]
  }
  foreach macro $members {
    note [format "  %s: %+.1f ps at SS and %+.1f ps at FF against release 1.1" $macro \
      [shift_of $macro slow] [shift_of $macro fast]]
  }
}
set resized_tree [lsort -unique $resized_tree]

# The start nets that gained or lost pins take new names, so that the start
# extraction, which lacks those pins, is not read for them. They keep their
# non-default rules, without which a group root net was routed beside a
# register tree net and slowed it by coupling.
foreach name [dict keys $lost_pins] {
  set old [$block findNet $name]
  if {$old eq "NULL"} continue
  set split [string last . $name]
  set net [odb::dbNet_create $block "[string range $name 0 $split]$eco_prefix[string range $name [expr {$split + 1}] end]"]
  $net setSigType [$old getSigType]
  if {[$old getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$old getNonDefaultRule]
  }
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule [[[ord::get_db] getTech] findNonDefaultRule $eco_signal_rule]
  }
  odb::dbNet_destroy $old
  dict unset lost_pins $name
  dict set lost_pins [$net getName] 1
}
load_parasitics
worst_paths "gates in"

# Setup is repaired in the functional mode alone, as in the flow, and hold in
# both modes to the routed block's margin, since the parasitics are sign-off's.
if {!$eco_repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
# The test ports are freed while the design is repaired, as in the flow's
# placement stages, so that the test enable nets that the gates joined are
# buffered; the functional mode holds them at 0 again for timing repair.
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]
repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options
worst_paths "after setup repair" max

# Once the shift mode is loaded, setup reads here follow its constraints, so
# only hold is reported from here on.
source flow/shift_mode.tcl
load_parasitics
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options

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
foreach inst $added {
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
worst_paths "after repair" min
note [format "%-22s hold  shift mode %7.1f ps" "after repair" [worst_slack_scenes min {shift_slow shift_fast}]]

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
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved_names $name
  }
}
foreach name [dict keys $before] {
  if {![dict exists $now $name]} {
    lappend removed_names $name
  }
}

# new wires for every net of a new, resized or moved cell and for the nets
# that lost or gained pins
set touched [dict create]
foreach name [concat $added_names $resized_names $moved_names] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $lost_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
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

# the gates and the cells of the change
note "macro clock gates: [llength $gates]"
foreach gate $gates {
  note "  [lindex $gate 0] clocks [lindex $gate 2]"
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
  set kind [expr {[lsearch -exact $resized_tree $name] >= 0 ? "tree" : "repair"}]
  note "  resized $name [lindex [dict get $before $name] 0] -> [[[$block findInst $name] getMaster] getName] $kind"
}
set rewired_start {}
foreach name [lsort -unique $rewired_tree] {
  if {[dict exists $before $name] && [dict exists $now $name]} {
    lappend rewired_start $name
  }
}
note "tree cells rewired: [llength $rewired_start]"
foreach name $rewired_start {
  note "  rewired $name"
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
worst_paths "routed" min
note [format "%-22s hold  shift mode %7.1f ps" "routed" [worst_slack_scenes min {shift_slow shift_fast}]]
note "run time: [expr {[clock seconds] - $started}] s"
close $report
