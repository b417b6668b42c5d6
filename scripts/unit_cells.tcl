# usage: tclsh scripts/unit_cells.tcl NETLIST [SLVT_LIMIT_PERCENT]
# Counts the standard cells of a flat netlist by unit (the top's instance that
# begins a cell's name) and by threshold flavour, and fails where the SLVT
# share of all cells is over the limit. Taps, fillers and decaps are counted
# apart, with the macros.

lassign $argv netlist limit
if {$netlist eq ""} {
  puts stderr "usage: tclsh scripts/unit_cells.tcl NETLIST \[SLVT_LIMIT_PERCENT\]"
  exit 2
}
set channel [open $netlist]
set text [read $channel]
close $channel

set flavours {L R SL}
set units [dict create]
set macros [dict create]
set total 0
foreach {match master name} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text] {
  if {$master in {module input output inout wire reg assign supply0 supply1}} continue
  set name [string trimleft $name \\]
  set unit top
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> prefix]} {
    set unit $prefix
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr macros "physical cells"
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr macros $master
    continue
  }
  if {$flavour ni $flavours} {
    puts stderr "unit_cells: $name is a $master, of no flavour that the plan uses"
    exit 1
  }
  foreach key [list cells $flavour] {
    dict update units $unit entry {
      dict incr entry $key
    }
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    dict update units $unit entry {
      dict incr entry registers
    }
  }
  incr total
}
if {$total == 0} {
  puts stderr "unit_cells: no standard cell found in $netlist"
  exit 1
}

proc field {entry key} {
  if {[dict exists $entry $key]} {
    return [dict get $entry $key]
  }
  return 0
}

puts [format "%-24s %8s %10s %8s %8s %8s" unit cells registers LVT RVT SLVT]
set sums [dict create]
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  puts [format "%-24s %8d %10d %8d %8d %8d" $unit [field $entry cells] [field $entry registers] \
    [field $entry L] [field $entry R] [field $entry SL]]
  foreach key {cells registers L R SL} {
    dict incr sums $key [field $entry $key]
  }
}
puts [format "%-24s %8d %10d %8d %8d %8d" total [dict get $sums cells] [dict get $sums registers] \
  [dict get $sums L] [dict get $sums R] [dict get $sums SL]]
puts ""
foreach master [lsort [dict keys $macros]] {
  puts [format "%-24s %8d" $master [dict get $macros $master]]
}
set share [expr {100.0 * [dict get $sums SL] / $total}]
puts [format "SLVT share %.1f%%" $share]

if {$limit ne "" && $share > $limit} {
  puts stderr [format "unit_cells: SLVT share %.1f%% is over %s%%" $share $limit]
  exit 1
}
