# usage: CHECK_LAYOUT=X.odb|X.def [CHECK_REPORT=FILE] PNR scripts/check_clock_cells.tcl
# A DEF is read with the technology and cell LEF of the flow.

set layout $::env(CHECK_LAYOUT)
set report_file ""
if {[info exists ::env(CHECK_REPORT)]} {
  set report_file $::env(CHECK_REPORT)
}
if {![file readable $layout] || [file size $layout] == 0} {
  puts "FAIL missing or unreadable input $layout"
  exit 1
}
set tech_dir [file join [file dirname [info script]] .. flow tech]

if {[file extension $layout] eq ".def"} {
  source $tech_dir/lef.tcl
  read_def $layout
} else {
  read_db $layout
}
source $tech_dir/liberty.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $layout"
  exit 1
}

# listed cells and the pins that carry the clock through them
set listed [dict create]
set channel [open $tech_dir/clock_cells.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 2} {
    puts "FAIL unparsed line in clock_cells.txt: $line"
    exit 1
  }
  lassign $line role cell
  switch $role {
    buffer - inverter { dict set listed $cell {A Y} }
    gate { dict set listed $cell {CLK GCLK} }
    default {
      puts "FAIL unknown role $role in clock_cells.txt"
      exit 1
    }
  }
}
close $channel

# registers, as Liberty tells them from clock gates
set registers [dict create]
proc is_register {master_name} {
  if {![dict exists $::registers $master_name]} {
    set view [lindex [get_lib_cells -quiet */$master_name] 0]
    set register 0
    if {$view ne "" && [get_property $view is_sequential] && ![get_property $view is_clock_gate]} {
      set register 1
    }
    dict set ::registers $master_name $register
  }
  return [dict get $::registers $master_name]
}

set failures 0
set findings {}
proc finding {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "FAIL $text"
  }
  lappend ::findings $text
}

# walk each clock from its port to the clock pins of registers and macros
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    finding "no port $clock"
    continue
  }
  set frontier [list [$port getNet]]
  set seen [dict create]
  set cells [dict create]
  set sinks [dict create]
  set nets 0
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    incr nets
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $listed $master_name]} {
        lassign [dict get $listed $master_name] input output
        if {$pin ne $input} {
          finding "$clock reaches $pin of [$inst getName] ($master_name), which is no clock input"
          continue
        }
        dict incr cells $master_name
        lappend frontier [[$inst findITerm $output] getNet]
      } elseif {[$master isBlock] || ([is_register $master_name] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        dict incr sinks $master_name
      } else {
        finding "$clock passes [$inst getName] ($master_name, pin $pin), which is not a listed clock cell"
        dict incr cells $master_name
        foreach other [$inst getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            lappend frontier [$other getNet]
          }
        }
      }
    }
  }
  set sink_count 0
  dict for {name count} $sinks {
    incr sink_count $count
  }
  puts "$clock: $nets nets, $sink_count clock pins"
  dict for {name count} $cells {
    puts [format "  %-28s %6d" $name $count]
  }
  if {$sink_count == 0} {
    finding "$clock reaches no register or macro"
  }
}

if {$report_file ne ""} {
  set channel [open $report_file w]
  foreach text $findings {
    puts $channel $text
  }
  close $channel
}
if {$failures} {
  puts "check_clock_cells: FAIL, $failures finding(s)"
  exit 1
}
puts "check_clock_cells: PASS"
