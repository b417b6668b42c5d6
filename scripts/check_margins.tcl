# usage: CHECK_LAYOUT=X.odb CHECK_STAGE=placement|tree|route|eco CHECK_OUTPUT=FILE [CHECK_SPEF=SS.spef] PNR scripts/check_margins.tcl
# Writes the setup slack of every endpoint in func at the slow corner, in ps,
# worst first, as the flow sees it at that stage.

set layout $::env(CHECK_LAYOUT)
set stage $::env(CHECK_STAGE)
set output $::env(CHECK_OUTPUT)
if {![file readable $layout] || [file size $layout] == 0} {
  puts "FAIL missing or unreadable input $layout"
  exit 1
}
if {$stage ni {placement tree route eco}} {
  puts "FAIL unknown stage $stage"
  exit 1
}
set tech_dir [file join [file dirname [info script]] .. flow tech]

read_db $layout
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
set ::clock_tree_built [expr {$stage ne "placement"}]
read_sdc constraints/func.sdc

# the parasitics that the flow works with at that stage
if {$stage eq "route"} {
  # The route stage repairs setup on the global-route estimate, which is
  # rebuilt from the routes saved with the global-route database. A database
  # without them, or with a net left out, fails here rather than being timed
  # on another estimate.
  source $tech_dir/layers.tcl
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    puts "FAIL [llength $unrouted] nets of $layout have no global route, first [lrange $unrouted 0 2]"
    exit 1
  }
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "FAIL no global-route estimate of $layout: $message"
    exit 1
  }
} elseif {$stage eq "eco"} {
  # An engineering change places its new cells on a routed layout: their
  # nets are estimated, and every other net keeps the start's extraction.
  if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
    puts "FAIL the eco stage needs the start layout's extraction in CHECK_SPEF"
    exit 1
  }
  estimate_parasitics -placement
  read_spef -corner slow $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -corner slow]
set rows {}
foreach end $ends {
  lappend rows [list [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}
set channel [open $output.part w]
puts $channel "# stage $stage, mode func, corner slow, setup slack in ps"
foreach row [lsort -real -index 0 $rows] {
  puts $channel [format "%.3f %s" {*}$row]
}
close $channel
if {[llength $ends] == 0} {
  puts "FAIL no timed endpoint in $layout"
  exit 1
}
file rename -force $output.part $output
puts "[llength $ends] endpoints written to $output"
