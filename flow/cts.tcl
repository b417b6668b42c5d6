source flow/config.tcl
read_db $build_dir/7_placed.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
# scan paths are timed too, so that shift gets its hold repair
set ::scan_pins_free 1
read_sdc $sdc_file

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
proc arrival {pin {clock clk} {scene slow}} {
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

# The tree is routed on M4 to M7, and M5 is the slowest of these.
set_wire_rc -clock -layer $clock_wire_layer

# Macro clock pins are taken off the clock while the register tree is built,
# because the builder would balance them with the registers.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

clock_tree_synthesis -buf_list $tree_cells -root_buf $clock_root_buffer -max_skew $clock_max_skew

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

# input pins of a clock network, through its buffers and gates
proc clock_pins {net} {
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
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $pins
}

set clk_port_net [[$block findBTerm clk] getNet]
set tree_pins [clock_pins $clk_port_net]

# The macros of each row and the staging pair get a tree of their own, from a
# root buffer amid their clock pins.
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set groups {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $staging_master} {
    dict lappend groups staging $macro
  } elseif {[[$macro getBBox] yMin] > $core_middle} {
    dict lappend groups north $macro
  } else {
    dict lappend groups south $macro
  }
}
set group_nets {}
dict for {group members} $groups {
  set net [odb::dbNet_create $block macro_clock_$group]
  $net setSigType CLOCK
  set xs {}
  set ys {}
  foreach macro $members {
    set pin [$macro findITerm clk]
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
  [$root findITerm A] connect $clk_port_net
  [$root findITerm Y] connect $net
  dict set group_roots $group $root
  lappend group_nets macro_clock_$group
}
global_connect
clock_tree_synthesis -clk_nets $group_nets -buf_list $tree_cells -max_skew $clock_max_skew

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each group root is then moved onto a pin of the register tree and hung on
# that pin's net, so the register tree takes no long branch. Of the pins
# nearest the root and those whose arrival fits best, the one that brings the
# group's macro clocks nearest macro_clock_lead ahead of the mean of the
# registers that feed them is kept. The lead covers the macros' 50 ps hold.
proc hang {root tap} {
  lassign $tap net x y
  set inst [$root getInst]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  $root disconnect
  $root connect $net
  estimate_parasitics -placement
}

proc group_arrival {members} {
  return [mean [lmap macro $members {arrival [$macro getName]/clk}]]
}

# The roots hang on the clk port only while their trees are built, since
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
dict for {group members} $groups {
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

  set nearest {}
  foreach iterm [concat $tree_pins $tree_drivers] {
    set net [$iterm getNet]
    if {![dict exists $tap_times $net]} continue
    set time [dict get $tap_times $net]
    if {abs($time + $own_delay - $target) > $macro_tap_window} continue
    lassign [location $iterm] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {![dict exists $nearest $net] || $distance < [lindex [dict get $nearest $net] 0]} {
      dict set nearest $net [list $distance [list $net $x $y]]
    }
  }
  set last [expr {$macro_tap_tries - 1}]
  set candidates [lrange [lsort -real -index 0 [dict values $nearest]] 0 $last]
  set predicted {}
  foreach entry [dict values $nearest] {
    set net [lindex $entry 1 0]
    lappend predicted [list [expr {abs([dict get $tap_times $net] + $own_delay - $target)}] [lindex $entry 1]]
  }
  set candidates [concat $candidates [lrange [lsort -real -index 0 $predicted] 0 $last]]
  set candidates [lsort -unique [lmap candidate $candidates {lindex $candidate 1}]]
  if {[llength $candidates] == 0} {
    error "no tap of the clk tree for the $group macros"
  }
  set best ""
  set best_error 1e12
  foreach tap $candidates {
    hang $root $tap
    set error [expr {abs([group_arrival $members] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
  }
  hang $root $best
  puts [format "macro clocks %s: tree %.1f ps, tap %s" $group $own_delay [[lindex $best 0] getName]]
  foreach macro $members {
    set time [arrival [$macro getName]/clk]
    puts [format "  %s: %.1f ps, %.1f ps ahead of the mean of its group's %d registers" [$macro getName] $time \
      [expr {$registers - $time}] [llength $times]]
  }
}

# Port budgets follow the tree from here on. The functional mode now holds
# scan off as sign-off does, and the shift mode times the scan paths.
set ::clock_tree_built 1
unset ::scan_pins_free
read_sdc $sdc_file
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# timing repair, SLVT barred as at placement
repair_design
if {!$repair_slvt} {
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}
repair_timing -setup -setup_margin $cts_setup_margin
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
foreach port {clk ring_clk} {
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
set data_inputs [get_ports -quiet {isp_* pose_valid pose_last pose_data* comp_line_start comp_frame_start ring_in ring_shift ring_update ring_capture}]
set port_pins {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
  if {[llength $clock_pin] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
    lappend port_pins [get_full_name $clock_pin]
  }
}
set data_outputs [get_ports -quiet {pose_ready comp_pixel_valid comp_pixel* ring_out}]
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend port_pins [get_full_name $pin]
  }
}
set port_pins [lsort -unique $port_pins]
foreach clock {clk ring_clk} {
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
