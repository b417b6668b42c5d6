# usage: CHECK_DEF=layout.def (or CHECK_NETLIST=netlist.v) PNR flow/tech/check_cells.tcl
# Fails where a barred cell stands outside the place that dont_use.txt
# allows, or where a clock net is driven by a cell that clock_cells.txt does
# not list.

set tech_files [file dirname [info script]]
source $tech_files/lef.tcl
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_NETLIST)]} {
  source $tech_files/liberty.tcl
  read_verilog $::env(CHECK_NETLIST)
  link_design reproj
} else {
  puts stderr "check_cells: give CHECK_DEF or CHECK_NETLIST"
  exit 2
}
set block [ord::get_db_block]

# barred cells
set rules {}
set channel [open $tech_files/dont_use.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend rules [lrange $line 0 1]
}
close $channel

set failures 0
set checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  incr checked
  set cell [$master getName]
  set name [$inst getName]
  foreach rule $rules {
    lassign $rule pattern allowed
    if {![string match $pattern $cell]} continue
    if {$allowed eq "scan" || ($allowed ne "-" && [string match $allowed $name])} continue
    puts "barred: $name is a $cell"
    incr failures
    break
  }
}

# clock nets, followed from the clock ports through buffers, inverters and gates
set clock_cells {}
set channel [open $tech_files/clock_cells.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lappend clock_cells [lindex $line 1]
}
close $channel

set pending {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "clock: no port $port"
    incr failures
    continue
  }
  lappend pending [$bterm getNet]
}
set seen [dict create]
set drivers 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]

    # a register or macro clock pin ends the clock
    if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} continue
    incr drivers
    if {[$master getName] ni $clock_cells} {
      puts "clock: [$inst getName] ([$master getName]) is on a clock net"
      incr failures
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend pending [$term getNet]
      }
    }
  }
}

puts "check_cells: $checked cells, [dict size $seen] clock nets, $drivers clock drivers, $failures failures"
if {$failures} {
  exit 1
}
