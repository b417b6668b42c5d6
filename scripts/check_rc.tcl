# usage: CHECK_LAYOUT=final.odb CHECK_OUT=DIR [CHECK_SPEF=signoff.spef] PNR scripts/check_rc.tcl

set layout $::env(CHECK_LAYOUT)
set out $::env(CHECK_OUT)
if {![file readable $layout] || [file size $layout] == 0} {
  puts "FAIL missing or unreadable input $layout"
  exit 1
}
file mkdir $out
set tech_dir [file join [file dirname [info script]] .. flow tech]

read_db $layout
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc write_slacks {file label} {
  set rows {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000000 -corner slow] {
    lappend rows [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  }
  if {![llength $rows]} {
    puts "FAIL no timed endpoint with $label parasitics"
    exit 1
  }
  set channel [open $file w]
  puts $channel "# parasitics $label, mode func, corner slow, setup slack in ps"
  foreach row [lsort -real -index 0 $rows] {
    puts $channel [format "%.3f %s" {*}$row]
  }
  close $channel
}

# routed length of every signal and clock net
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set routed 0
set channel [open $out/lengths.txt w]
puts $channel "# routed length in um"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  puts $channel [format "%.3f %s" [expr {double([$wire getLength]) / $microns}] [$net getName]]
}
close $channel
if {$routed == 0} {
  puts "FAIL $layout has no routed net"
  exit 1
}

# Nets that case analysis holds constant (the scan_en and test_mode trees)
# get no placement estimate, so they are listed for the comparison to skip.
set channel [open $out/constant_nets.txt w]
puts $channel "# nets with a constant driver in mode func"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $channel [$net getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set pin [sta::get_port_pin_error port [get_ports [$bterm getName]]]
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $channel [$net getName]
    }
  }
}
close $channel

# layer RC of the flow
estimate_parasitics -placement -spef_file $out/estimated.spef

# with several corners the estimate is written once a corner, and the slow one is kept
if {[file exists $out/estimated_slow.spef]} {
  file rename -force $out/estimated_slow.spef $out/estimated.spef
  file delete -force {*}[glob -nocomplain $out/estimated_*.spef]
}
if {![file exists $out/estimated.spef]} {
  puts "FAIL no estimated SPEF written"
  exit 1
}
write_slacks $out/estimated_slacks.txt estimated

# extraction, sign-off's where it exists
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef]} {
    puts "FAIL missing or unreadable input $spef"
    exit 1
  }
} else {
  if {[info exists ::env(PLATFORM_DIR)]} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  } else {
    set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  }
  extract_parasitics -ext_model_file $rules
  set spef $out/extracted.spef
  write_spef $spef
}
set channel [open $out/extracted_source.txt w]
puts $channel [file normalize $spef]
close $channel
read_spef $spef
write_slacks $out/extracted_slacks.txt extracted
puts "$routed routed nets, both timings written to $out"
