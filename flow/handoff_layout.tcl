source flow/config.tcl
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set handoff_dir $build_dir/handoff
set source $::env(HANDOFF_SOURCE)
file mkdir $handoff_dir/work

# Puts the commit and layout on the second line, under the tool's own first
# line, in the comment syntax of the file.
proc record_source {file prefix} {
  set channel [open $file]
  set first [gets $channel]
  set rest [read $channel]
  close $channel
  set channel [open $file w]
  if {[string match "$prefix*" $first]} {
    puts $channel $first
    puts $channel "$prefix $::source"
  } else {
    puts $channel "$prefix $::source"
    puts $channel $first
  }
  puts -nonewline $channel $rest
  close $channel
}

read_db $build_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# abstract
foreach port $clock_ports {
  [$block findBTerm $port] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $handoff_dir/work/abstract.lef

# The abstract blocks every layer in use over the whole die. Only the signal
# layers stay blocked, so that the chip grid can land on the supply pins of
# M8 and M9 and the implant layers do not reach the chip's router.
set lowest_supply [tcl::mathfunc::min {*}[lmap name $supply_layers {[$tech findLayer $name] getRoutingLevel}]]
set blocked_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_supply} {
    lappend blocked_layers [$layer getName]
  }
}
set channel [open $handoff_dir/work/abstract.lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set kept {}
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $blocked_layers}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set channel [open $handoff_dir/$design.lef w]
puts $channel [join $kept \n]
close $channel
record_source $handoff_dir/$design.lef #

# netlists
write_verilog $handoff_dir/$design.v
record_source $handoff_dir/$design.v //
write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v
record_source $handoff_dir/${design}_pg.v //

# The kit's rules hold one model, which sign-off uses at every corner, so
# the slow and the fast file carry the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/${design}_ss.spef
file copy -force $handoff_dir/${design}_ss.spef $handoff_dir/${design}_ff.spef
