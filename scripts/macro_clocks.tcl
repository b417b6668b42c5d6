# usage: CHECK_LAYOUT=final.odb CHECK_CORNER=SS|TT|FF CHECK_SPEF=X.spef CHECK_OUTPUT=FILE PNR scripts/macro_clocks.tcl

source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_LAYOUT CHECK_CORNER CHECK_SPEF CHECK_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout $::env(CHECK_LAYOUT)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set output $::env(CHECK_OUTPUT)
file delete -force $output
foreach file [list $layout $spef] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "missing or unreadable input $file"
  }
}
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}

# Each session reads the cells of one corner only. With several corners
# loaded, the slew and clock latency reports take their least and greatest
# figures across all of them (fast early, slow late).
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_build build/tech
if {[info exists ::env(TECH_BUILD)]} {
  set tech_build $::env(TECH_BUILD)
}
set cell_liberty [lsort [glob -nocomplain $tech_build/lib/[string tolower $corner]/*.lib]]
if {![llength $cell_liberty]} {
  fail "no Liberty of corner $corner in $tech_build/lib"
}

read_db $layout
set block [ord::get_db_block]
set macros {}
set macro_liberty {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros [$inst getName]
  set file $platform_dir/lib/NLDM/[$master getName].lib
  if {![file readable $file]} {
    fail "no timing view $file of macro [$inst getName]"
  }
  if {$file ni $macro_liberty} {
    lappend macro_liberty $file
  }
}
if {![llength $macros]} {
  fail "$layout holds no macro"
}

# The macros have one typical view, which serves every corner.
foreach file [concat $cell_liberty $macro_liberty] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# Unused macro outputs drive nets without a load, which extraction leaves
# out, so only drivers with a load must have parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines $count+1] -> partial]
    || [llength $lines] != $count + $partial + 2} {
  fail "unparsed parasitic annotation report: [lindex $lines 0]"
}
set loaded 0
foreach line [lreplace [lrange $lines 1 end] $count $count] {
  set name [string map {\\ {}} [string trim $line]]
  set split [string last / $name]
  if {$split < 0 && [set port [$block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  } elseif {$split > 0 && [set inst [$block findInst [string range $name 0 $split-1]]] ne "NULL"} {
    set net [[$inst findITerm [string range $name $split+1 end]] getNet]
  } else {
    fail "unparsed parasitic annotation line: $line"
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[incr loaded] <= 10} {
      puts "no parasitics on $name"
    }
  }
}
if {$loaded > 0} {
  fail "$loaded drivers with a load have no parasitics in $spef"
}

# rising edge of the core clock, midway between early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set found ""
  foreach line [split [string trim $text] \n] {
    set pattern {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$}
    if {![regexp $pattern [string trim $line] -> clock edge early late]} {
      fail "unparsed arrival line at [get_full_name $pin]: $line"
    }
    if {$clock ne $::core_clock || $edge ne "^"} continue
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set found [expr {($early + $late) / 2.0}]
  }
  return $found
}

# greatest rising or falling slew
proc slew {pin} {
  with_output_to_variable text {report_slews -digits 3 $pin}
  set pattern {^(\S+) \^ (\S+):(\S+) v (\S+):(\S+)$}
  if {![regexp $pattern [string trim $text] -> name rise_least rise_most fall_least fall_most]} {
    fail "unparsed slew report at [get_full_name $pin]: [string trim $text]"
  }
  if {![string is double -strict $rise_most] || ![string is double -strict $fall_most]} {
    fail "no slew at [get_full_name $pin]: [string trim $text]"
  }
  return [expr {max($rise_most, $fall_most)}]
}

# per macro
set register_times [dict create]
set rows {}
set cells {}
foreach master [lsort -unique [lmap macro $macros {[[$block findInst $macro] getMaster] getName}]] {
  lappend cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
if {[llength $cells] != [llength $macros]} {
  fail "[llength $macros] macros in the layout, [llength $cells] in the timing graph"
}
set cells [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $cells]
foreach cell $cells {
  set macro [get_full_name $cell]
  set clock_pin ""
  set data_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq $macro_clock_pin} {
      set clock_pin $pin
    } else {
      lappend data_pins $pin
    }
  }
  if {$clock_pin eq "" || ![llength $data_pins]} {
    fail "$macro has no input pin $macro_clock_pin or no other input"
  }
  set macro_time [arrival $clock_pin]
  if {$macro_time eq ""} {
    fail "no arrival of $core_clock at $macro/$macro_clock_pin"
  }
  set macro_slew [slew $clock_pin]

  # the registers that feed the other inputs
  set times {}
  set other 0
  foreach pin [get_fanin -to $data_pins -startpoints_only] {
    set name [get_full_name $pin]
    if {![string match */CLK $name]} {
      incr other
      continue
    }
    if {![dict exists $register_times $name]} {
      dict set register_times $name [arrival $name]
    }
    set time [dict get $register_times $name]
    if {$time eq ""} {
      incr other
      continue
    }
    lappend times $time
  }
  if {![llength $times]} {
    fail "no register of $core_clock feeds $macro"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  lappend rows [list $corner $macro $macro_time $mean [expr {$mean - $macro_time}] $macro_slew [llength $times]]
  puts [format "%s %s: clock %.1f ps, slew %.1f ps, %d registers at %.1f ps, lead %.1f ps, %d other start points" \
    $corner $macro $macro_time $macro_slew [llength $times] $mean [expr {$mean - $macro_time}] $other]
}

set channel [open $output.part w]
puts $channel [join {corner macro arrival_ps register_mean_ps lead_ps slew_ps registers} \t]
foreach row $rows {
  lassign $row corner macro macro_time mean lead macro_slew count
  puts $channel [join [list $corner $macro [format %.1f $macro_time] [format %.1f $mean] [format %.1f $lead] \
    [format %.1f $macro_slew] $count] \t]
}
close $channel
file rename -force $output.part $output
puts "[llength $rows] macros at $corner written to $output"
