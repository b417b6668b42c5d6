# usage: LEVELS_LAYOUT=X.odb LEVELS_SPEF=X.spef [LEVELS_CLOCK=clk] [LEVELS_PAIRS=FILE] PNR scripts/clock_levels.tcl
# Prints a clock tree by level at the slow corner. Times are midway between
# early and late, as the mean clock arrival is counted. Each line of the
# pairs file holds a launch and a capture clock pin.

set layout $::env(LEVELS_LAYOUT)
set spef $::env(LEVELS_SPEF)
set clock clk
if {[info exists ::env(LEVELS_CLOCK)]} {
  set clock $::env(LEVELS_CLOCK)
}
set tech_dir [file join [file dirname [info script]] .. flow tech]

read_db $layout
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set layers {M2 M3 M4 M5 M6 M7}

proc arrival {pin} {
  global clock
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r\\s+(-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc wire_lengths {net} {
  global micron layers
  set lengths [dict create]
  foreach layer $layers {
    dict set lengths $layer 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {[dict exists $lengths $layer]} {
      dict set lengths $layer [expr {[dict get $lengths $layer] + [$shape getLength] / $micron}]
    }
  }
  return $lengths
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# tree walk from the port
# Each tree cell keeps its level, master, input pin, parent and the net that
# it drives. Loads that pass no clock on are sinks.
set port_net [[$block findBTerm $clock] getNet]
set cells [dict create]
set sinks [dict create]
set queue [list [list $port_net 0 ""]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net level parent
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $name]} {
      if {$pin ne "CLK"} continue
    } elseif {[$master isBlock] || [$master isSequential]} {
      dict set sinks [string map {\\ {}} [$inst getName]] [list $level $parent [pin_name $iterm] [$master isBlock]]
      continue
    }
    set output [output_pin $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    dict set cells [$inst getName] [list [expr {$level + 1}] $name [pin_name $iterm] $parent [$output getNet]]
    lappend queue [list [$output getNet] [expr {$level + 1}] [$inst getName]]
  }
}

# delay and wire of each cell
set port_time [arrival $clock]
dict for {name cell} $cells {
  lassign $cell level master input parent net
  set in_time [arrival $input]
  set out_time [arrival $name/[[[output_pin [$block findInst $name]] getMTerm] getName]]
  if {$parent eq ""} {
    set driver_time $port_time
  } else {
    set driver_time [lindex [dict get $cells $parent] 6]
  }
  set fanout [expr {[llength [$net getITerms]] - 1}]
  dict set cells $name [list $level $master $input $parent $net \
    $in_time $out_time [expr {$in_time - $driver_time}] [expr {$out_time - $in_time}] $fanout [wire_lengths $net]]
}

proc format_row {values} {
  return [join [lmap value $values {format %10s $value}] ""]
}

# tree by level
set deepest [tcl::mathfunc::max {*}[lmap {name cell} $cells {lindex $cell 0}]]
puts "clock $clock: [dict size $cells] tree cells"
puts ""
puts [format_row [concat {level cells gates wire_ps cell_ps arrival} [lmap layer [lrange $layers 2 end] {string cat $layer _um}] {masters}]]
for {set level 1} {$level <= $deepest} {incr level} {
  set count 0
  set gates 0
  set wire 0.0
  set delay 0.0
  set latest 0.0
  set masters [dict create]
  set lengths [dict create]
  dict for {name cell} $cells {
    lassign $cell at master input parent net in_time out_time wire_delay cell_delay fanout wires
    if {$at != $level} continue
    incr count
    if {[string match ICG* $master]} {
      incr gates
    }
    set wire [expr {$wire + $wire_delay}]
    set delay [expr {$delay + $cell_delay}]
    set latest [expr {max($latest, $out_time)}]
    dict incr masters [regsub {_ASAP7_75t_.*} $master ""]
    dict for {layer length} $wires {
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    }
  }
  set names [join [lmap {master number} [lsort -stride 2 -index 0 $masters] {string cat $number x $master}] " "]
  puts "[format_row [list $level $count $gates [format %.1f [expr {$wire / $count}]] [format %.1f [expr {$delay / $count}]] \
    [format %.1f $latest] {*}[lmap layer [lrange $layers 2 end] {format %.0f [dict get $lengths $layer]}]]]  $names"
}
puts ""
puts "wire and cell delays are means over the level, the arrival is the latest at a cell output of the level;"
puts "wire lengths are those of the nets that the level drives"

# sinks by depth
puts ""
puts [format_row {depth registers mean_ps macros mean_ps}]
set depths [dict create]
dict for {name sink} $sinks {
  lassign $sink level parent pin macro
  set time [arrival $pin]
  if {$time eq ""} continue
  dict lappend depths $level [list $macro $time]
}
set register_times {}
foreach level [lsort -integer [dict keys $depths]] {
  set registers [lmap item [dict get $depths $level] {if {[lindex $item 0]} continue; lindex $item 1}]
  set macros [lmap item [dict get $depths $level] {if {![lindex $item 0]} continue; lindex $item 1}]
  lappend register_times {*}$registers
  set row [list $level [llength $registers]]
  lappend row [expr {[llength $registers] ? [format %.1f [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]] : "-"}]
  lappend row [llength $macros]
  lappend row [expr {[llength $macros] ? [format %.1f [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]] : "-"}]
  puts [format_row $row]
}
puts [format "registers: %d, mean arrival %.1f ps" [llength $register_times] \
  [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]]

# path of a sink, or of a tree cell, from the port
proc ancestry {name} {
  global cells sinks
  set chain {}
  if {[dict exists $sinks $name]} {
    set name [lindex [dict get $sinks $name] 1]
  }
  while {$name ne ""} {
    set chain [linsert $chain 0 $name]
    set name [lindex [dict get $cells $name] 3]
  }
  return $chain
}

proc print_path {chain} {
  global cells
  puts [format "  %-34s %-10s %6s %7s %7s %8s  %s" cell master fanout wire_ps cell_ps arrival "M4/M5/M6/M7 um"]
  foreach name $chain {
    lassign [dict get $cells $name] level master input parent net in_time out_time wire_delay cell_delay fanout wires
    puts [format "  %-34s %-10s %6d %7.1f %7.1f %8.1f  %s" $name [regsub {_ASAP7_75t_.*} $master ""] $fanout \
      $wire_delay $cell_delay $out_time [join [lmap layer {M4 M5 M6 M7} {format %.0f [dict get $wires $layer]}] /]]
  }
}

# macro group roots
dict for {name cell} $cells {
  if {![regexp {^macro_clock_(.*)_root$} $name -> group]} continue
  puts ""
  puts "macro group $group"
  print_path [ancestry $name]
}

# clock gates and the registers behind them
proc behind {name} {
  global cells sinks
  set found {}
  dict for {sink item} $sinks {
    set parent [lindex $item 1]
    while {$parent ne ""} {
      if {$parent eq $name} {
        lappend found [lindex $item 2]
        break
      }
      set parent [lindex [dict get $cells $parent] 3]
    }
  }
  return $found
}

puts ""
puts [format "  %-34s %5s %8s %8s %8s %9s %8s %7s" gate level clk_ps gclk_ps cell_ps registers mean_ps lead_ps]
dict for {name cell} $cells {
  lassign $cell level master input parent net in_time out_time wire_delay cell_delay
  if {![string match ICG* $master]} continue
  set times [lmap pin [behind $name] {arrival $pin}]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "  %-34s %5d %8.1f %8.1f %8.1f %9d %8.1f %7.1f" $name $level $in_time $out_time $cell_delay \
    [llength $times] $average [expr {$average - $in_time}]]
}

# Buffers that drive one other tree buffer over no real wire only add
# delay, which the builder puts in to balance branches.
set padded 0.0
set register_count 0
dict for {sink item} $sinks {
  lassign $item level parent pin macro
  if {$macro} continue
  incr register_count
  while {$parent ne ""} {
    lassign [dict get $cells $parent] at master input grand net in_time out_time wire_delay cell_delay fanout wires
    set length [tcl::mathop::+ {*}[dict values $wires]]
    if {$fanout == 1 && $length < 5 && ![string match ICG* $master] && ![string match macro_clock* $parent]} {
      set padded [expr {$padded + $cell_delay}]
    }
    set parent $grand
  }
}
puts ""
puts [format "balancing buffers: %.1f ps on the mean register path" [expr {$padded / $register_count}]]

# named launch and capture pins, and what each pair shares
if {[info exists ::env(LEVELS_PAIRS)]} {
  set channel [open $::env(LEVELS_PAIRS)]
  set pairs [split [string trim [read $channel]] \n]
  close $channel
  set splits [dict create]
  set costs {}
  set shown 0
  foreach pair $pairs {
    lassign $pair launch capture
    set chains [lmap pin [list $launch $capture] {ancestry [string map {\\ {}} [file dirname $pin]]}]
    set shared ""
    foreach a [lindex $chains 0] b [lindex $chains 1] {
      if {$a ne $b} break
      set shared $a
    }
    set split_time [expr {$shared eq "" ? 0.0 : [lindex [dict get $cells $shared] 6]}]
    set launch_part [expr {[arrival $launch] - $split_time}]
    set capture_part [expr {[arrival $capture] - $split_time}]
    set cost [expr {0.05 * ($launch_part + $capture_part)}]
    lappend costs $cost
    dict incr splits [expr {$shared eq "" ? 0 : [lindex [dict get $cells $shared] 0]}]
    if {$shown < 4} {
      incr shown
      puts ""
      puts "launch $launch"
      print_path [lindex $chains 0]
      puts "capture $capture"
      print_path [lindex $chains 1]
      puts [format "shared up to %s at %.1f ps, unshared %.1f and %.1f ps, 5%% of each %.1f ps" \
        $shared $split_time $launch_part $capture_part $cost]
    }
  }
  puts ""
  puts "pairs by the level of the last shared cell:"
  dict for {level count} [lsort -stride 2 -integer -index 0 $splits] {
    puts [format "  level %d: %d" $level $count]
  }
  set ordered [lsort -real $costs]
  puts [format "5%% of the unshared tree on each side: mean %.1f ps, median %.1f ps, over %d pairs" \
    [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}] [lindex $ordered [expr {[llength $ordered] / 2}]] [llength $costs]]
}
