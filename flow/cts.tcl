source flow/config.tcl
read_db $build_dir/7_placed.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
# scan paths are timed too, so that shift gets its hold repair
set ::scan_pins_free 1
read_sdc $sdc_file
foreach setting $repair_settings {
  eval $setting
}

set block [ord::get_db_block]

# clock cells
set clock_cells {}
set channel [open $tech_dir/clock_cells.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line role cell
  dict lappend clock_cells $role $cell
}
close $channel
set tree_cells [concat [dict get $clock_cells buffer] [dict get $clock_cells inverter]]

# arrival of a clock's rising edge at a pin, midway between early and late
proc arrival {pin {clock ""} {scene slow}} {
  if {$clock eq ""} {
    set clock $::core_clock
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r\\s+(-?\\d\[\\d.\]*):(-?\\d\[\\d.\]*)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Macro clock pins are taken off the clock while the register tree is built,
# because the builder would balance them with the registers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm $macro_clock_pin] disconnect
  }
}

clock_tree_synthesis -buf_list $tree_cells -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size

# A gated clock of a few registers can be left without a buffer of its own.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $tree_cells [[[$iterm getInst] getMaster] getName]] >= 0} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "gated clock [$net getName] has no tree buffer, one is added"
    insert_buffer -buffer_cell [lindex [dict get $clock_cells buffer] 0] -net [get_nets [$net getName]] \
      -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
  }
}

# input pins of a clock network, through its buffers and, unless told not
# to, its gates
proc clock_pins {net {through_gates 1}} {
  global tree_cells
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lappend pins $iterm
      if {[lsearch -exact $tree_cells $master] >= 0} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

set clock_port_net [[$block findBTerm $core_clock] getNet]
# Macros are tapped only from the part of the tree ahead of every clock gate.
set tree_pins [clock_pins $clock_port_net 0]

# The macros of each half row and the staging pair get a tree of their own,
# from a root buffer amid their clock pins.
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set groups {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq $staging_master} {
    dict lappend groups staging $macro
    continue
  }
  if {[$box yMin] > $core_middle} {
    set row north
  } else {
    set row south
  }
  if {([$box xMin] + [$box xMax]) / 2 < $core_centre} {
    dict lappend groups ${row}_west $macro
  } else {
    dict lappend groups ${row}_east $macro
  }
}
set group_nets {}
dict for {group members} $groups {
  set net [odb::dbNet_create $block macro_clock_$group]
  $net setSigType CLOCK
  set xs {}
  set ys {}
  foreach macro $members {
    set pin [$macro findITerm $macro_clock_pin]
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_root_buffer] macro_clock_${group}_root]
  set x [expr {round([mean $xs])}]
  set y [expr {min(max(round([mean $ys]), [[$block getCoreArea] yMin] + 2000), [[$block getCoreArea] yMax] - 2000)}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_port_net
  [$root findITerm Y] connect $net
  dict set group_roots $group $root
  lappend group_nets macro_clock_$group
}
global_connect
clock_tree_synthesis -clk_nets $group_nets -buf_list $tree_cells -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each group root stays amid its macros and is fed from a net of the
# register tree by a chain of feeder buffers, the first beside the tapped pin
# so the register tree takes no long wire. Of the nets whose arrival leaves
# room, the latest that does not bring the macro clocks later than
# macro_clock_lead ahead of the mean of the registers that feed them is kept,
# and delay buffers make up the rest. The lead covers the macros' 50 ps hold.
proc hang {group root tap} {
  global block feeders macro_feeder_buffer macro_feeder_spacing
  foreach object [dict get $feeders $group] {
    lassign $object kind handle
    if {$kind eq "inst"} {
      odb::dbInst_destroy $handle
    } else {
      odb::dbNet_destroy $handle
    }
  }
  dict set feeders $group {}
  $root disconnect

  lassign $tap net x y
  lassign [location $root] root_x root_y
  set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
  set count [expr {max(1, int(ceil($distance / $macro_feeder_spacing)))}]
  set master [[ord::get_db] findMaster $macro_feeder_buffer]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    set buffer [odb::dbInst_create $block $master macro_clock_${group}_feed$index]
    $buffer setLocation [expr {round(1000 * ($x + $share * ($root_x - $x)))}] \
      [expr {round(1000 * ($y + $share * ($root_y - $y)))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block macro_clock_${group}_feed${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    dict lappend feeders $group [list inst $buffer] [list net $output]
    set input $output
  }
  $root connect $input
  global_connect
  estimate_parasitics -placement
}

proc group_arrival {members} {
  return [mean [lmap macro $members {arrival [$macro getName]/$::macro_clock_pin}]]
}

# The roots hang on the clock port only while their trees are built, since
# their long wires there would slow the register tree.
dict for {group members} $groups {
  set root [[dict get $group_roots $group] findITerm A]
  dict set own_delays $group [expr {[group_arrival $members] - [arrival [[$root getInst] getName]/A]}]
  $root disconnect
}
estimate_parasitics -placement

set tap_times [dict create]
set tree_drivers {}
foreach iterm $tree_pins {
  set net [$iterm getNet]
  set time [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$time ne "" && ![dict exists $tap_times $net]} {
    dict set tap_times $net $time
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend tree_drivers $driver
      }
    }
  }
}
set feeders [dict create]
dict for {group members} $groups {
  dict set feeders $group {}
  set times {}
  foreach macro $members {
    set data_pins [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    foreach pin [get_fanin -to $data_pins -startpoints_only] {
      if {[string match */CLK [get_full_name $pin]] && [set time [arrival [get_full_name $pin]]] ne ""} {
        lappend times $time
      }
    }
  }
  set registers [mean $times]
  set target [expr {$registers - $macro_clock_lead}]
  set root [[dict get $group_roots $group] findITerm A]
  set own_delay [dict get $own_delays $group]
  lassign [location $root] root_x root_y

  # the pin of each tree net nearest the root, and the nets whose arrival
  # with an estimate of the feeder comes nearest the target
  set nearest {}
  foreach iterm [concat $tree_pins $tree_drivers] {
    set net [$iterm getNet]
    if {![dict exists $tap_times $net]} continue
    lassign [location $iterm] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set feed [expr {max(1, ceil($distance / $macro_feeder_spacing)) * $macro_feeder_delay}]
    set room [expr {abs($target - [dict get $tap_times $net] - $own_delay - $feed)}]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 1]} {
      dict set nearest $net [list $room $distance [list $net $x $y]]
    }
  }
  set candidates [lrange [lsort -real -index 0 [dict values $nearest]] 0 [expr {$macro_tap_tries - 1}]]
  if {[llength $candidates] == 0} {
    error "no tap of the $core_clock tree for the $group macros"
  }

  # A tap that comes too early is made up with delay buffers below, one
  # that comes late is not, so the latest tap that is not late is kept.
  set best ""
  set best_error 1e12
  foreach candidate $candidates {
    set tap [lindex $candidate 2]
    hang $group $root $tap
    set error [expr {$target - [group_arrival $members]}]
    puts [format "  tap %s at %.1f ps: group %.1f ps early" [[lindex $tap 0] getName] [dict get $tap_times [lindex $tap 0]] $error]
    if {$error < -$macro_lead_tolerance} {
      set error [expr {1e6 - $error}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
  }
  hang $group $root $best

  # delay buffers ahead of the group root, while each brings it nearer
  set delays 0
  set error [expr {$target - [group_arrival $members]}]
  set master [[ord::get_db] findMaster $macro_delay_buffer]
  lassign [[$root getInst] getLocation] root_x root_y
  while {$error > $macro_lead_tolerance && $delays < $macro_delay_limit} {
    set input [$root getNet]
    set buffer [odb::dbInst_create $block $master macro_clock_${group}_delay$delays]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block macro_clock_${group}_delay${delays}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $root disconnect
    $root connect $output
    global_connect
    estimate_parasitics -placement
    set next [expr {$target - [group_arrival $members]}]
    if {abs($next) >= abs($error)} {
      $root disconnect
      $root connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set error $next
    incr delays
  }
  puts [format "macro clocks %s: tree %.1f ps, tap %s, %d feeder and %d delay buffers" $group $own_delay \
    [[lindex $best 0] getName] [expr {[llength [dict get $feeders $group]] / 2}] $delays]
  foreach macro $members {
    set time [arrival [$macro getName]/$macro_clock_pin]
    puts [format "  %s: %.1f ps, %.1f ps ahead of the mean of its group's %d registers" [$macro getName] $time \
      [expr {$registers - $time}] [llength $times]]
  }
}

# Port budgets follow the tree from here on. The functional mode now holds
# scan off as sign-off does, and the shift mode times the scan paths. The
# bound on the gate enables stands only for ideal clocks and is dropped.
set ::clock_tree_built 1
unset ::scan_pins_free
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  unset_path_exceptions -to [get_pins [get_full_name $gate]/ENA]
}
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair, SLVT barred as at placement
repair_design
if {!$repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
repair_timing -setup -setup_margin $cts_setup_margin {*}$setup_repair_options
source flow/shift_mode.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_cts
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -scenes {slow fast} -path_delay max -group_path_count 10 -format end
report_checks -scenes {shift_slow shift_fast} -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# only listed clock cells drive clock nets
set gate_cells [dict get $clock_cells gate]
foreach port $clock_ports {
  foreach iterm [clock_pins [[$block findBTerm $port] getNet]] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    if {[lsearch -exact [concat $tree_cells $gate_cells] $master] < 0} {
      error "[$inst getName] ($master) drives a clock net"
    }
  }
}

# skew of the port registers against the mean of all registers of their clock
set data_inputs {}
set data_outputs {}
foreach {interface clock direction budget ports} $port_interfaces {
  if {$direction eq "input"} {
    lappend data_inputs {*}[get_ports $ports]
  } else {
    lappend data_outputs {*}[get_ports $ports]
  }
}
set port_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {[llength $clock_pin] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend port_pins [get_full_name $clock_pin]
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend port_pins [get_full_name $pin]
  }
}
set port_pins [lsort -unique $port_pins]
foreach clock $clock_ports {
  foreach scene {slow fast} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
      set time [arrival [get_full_name $pin] $clock $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set average [mean $times]
    set worst 0.0
    set count 0
    foreach pin $port_pins {
      set time [arrival $pin $clock $scene]
      if {$time eq ""} continue
      incr count
      set worst [expr {max($worst, abs($time - $average))}]
    }
    puts [format "port registers %s %s: %d, mean of %d registers %.1f ps, farthest %.1f ps from it" \
      $clock $scene $count [llength $times] $average $worst]
  }
}

write_db $build_dir/8_cts.odb
write_def $build_dir/8_cts.def
