# usage: NDR_LAYOUT=final.odb NDR_SPEF=SS.spef NDR_NET=NAME NDR_OUT=DIR PNR flow/tech/ndr_estimate.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {NDR_LAYOUT NDR_SPEF NDR_NET NDR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set layout $::env(NDR_LAYOUT)
set extraction $::env(NDR_SPEF)
set net_name $::env(NDR_NET)
set out $::env(NDR_OUT)
foreach input [list $layout $extraction] {
  if {![file readable $input] || [file size $input] == 0} {
    fail "missing or unreadable input $input"
  }
}
file mkdir $out
set report $out/report.txt
file delete -force $report
set tech_dir [file dirname [info script]]

# wire capacitance in fF (coupling included), coupling alone, and the sum of
# the resistors in ohm of one net of a SPEF
proc spef_net {file name} {
  set c_scale ""
  set r_scale ""
  set key ""
  set total ""
  set coupling 0.0
  set resistance 0.0
  set section ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {$total eq ""} {
      if {[string index $line 0] ne "*"} continue
      if {[regexp {^\*C_UNIT (\S+) (FF|PF)$} $line -> value unit]} {
        set c_scale [expr {$value * ($unit eq "PF" ? 1000.0 : 1.0)}]
      } elseif {[regexp {^\*R_UNIT (\S+) (OHM|KOHM)$} $line -> value unit]} {
        set r_scale [expr {$value * ($unit eq "KOHM" ? 1000.0 : 1.0)}]
      } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> net cap]} {
        if {$net eq $key || [string map {\\ {}} $net] eq $name} {
          set total $cap
        }
      } elseif {$key eq "" && [regexp {^\*(\d+) (\S+)$} $line -> index mapped]
                && [string map {\\ {}} $mapped] eq $name} {
        set key *$index
      }
      continue
    }
    if {[string match {\*END*} $line]} break
    if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} continue
    if {$section eq "CAP"} {
      set coupling [expr {$coupling + [lindex $fields 3]}]
    } elseif {$section eq "RES"} {
      set resistance [expr {$resistance + [lindex $fields 3]}]
    }
  }
  close $channel
  if {$c_scale eq "" || $r_scale eq ""} {
    fail "no capacitance or resistance unit in $file"
  }
  if {$total eq "" || ![string is double -strict $total] || $resistance <= 0} {
    fail "no capacitance or resistance of $name in $file"
  }
  return [list [expr {$total * $c_scale}] [expr {$coupling * $c_scale}] [expr {$resistance * $r_scale}]]
}

# placement estimate of one net, slow corner
proc estimate {out name} {
  file delete -force {*}[glob -nocomplain $out/estimate*.spef]
  estimate_parasitics -placement -spef_file $out/estimate.spef
  set spef $out/estimate.spef
  if {[file exists $out/estimate_slow.spef]} {
    set spef $out/estimate_slow.spef
  }
  if {![file exists $spef]} {
    fail "no estimated SPEF written"
  }
  set figures [spef_net $spef $name]
  file delete -force {*}[glob -nocomplain $out/estimate*.spef]
  return $figures
}

# Steiner length of the estimate, read as capacitance at 1 fF/um
proc steiner_length {out name} {
  set_wire_rc -signal -resistance 0.01 -capacitance 1.0
  set length [lindex [estimate $out $name] 0]
  source $::tech_dir/layer_rc.tcl
  return $length
}

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
}

read_db $layout
source $tech_dir/liberty.tcl
source $tech_dir/layer_rc.tcl

set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "no net $net_name in $layout"
}
set rule [$net getNonDefaultRule]
if {$rule eq "NULL"} {
  fail "net $net_name has no non-default rule in $layout"
}
set wire [$net getWire]
if {$wire eq "NULL"} {
  fail "net $net_name has no routed wire in $layout"
}
set pins [llength [$net getITerms]]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
  }
}

# routed length by layer
set microns [expr {double([$block getDbUnitsPerMicron])}]
set routed [expr {[$wire getLength] / $microns}]
set lengths [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
$iterator begin $wire
while {[$iterator next $shape]} {
  if {[$shape isVia]} continue
  set long [expr {max([$shape getDX], [$shape getDY])}]
  set short [expr {min([$shape getDX], [$shape getDY])}]
  dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
}
set layer_mix {}
foreach layer [lsort -dictionary [dict keys $lengths]] {
  lappend layer_mix [format "%s %.1f" $layer [expr {[dict get $lengths $layer] / $microns}]]
}

# estimates by rule
set steiner [steiner_length $out $net_name]
set rows {}
lappend rows [list "estimate, rule [$rule getName]" {*}[estimate $out $net_name] $steiner]

$net setNonDefaultRule NULL
if {[$net getNonDefaultRule] ne "NULL"} {
  fail "the rule of $net_name could not be removed"
}
lappend rows [list "estimate, no rule" {*}[estimate $out $net_name] $steiner]

# A rule at twice the width must halve the estimated resistance, which shows
# that a changed rule reaches the estimate at all.
create_ndr -name double_width_test -width *2
$net setNonDefaultRule [$block findNonDefaultRule double_width_test]
if {[rule_name $net] ne "double_width_test"} {
  fail "the test rule could not be given to $net_name"
}
lappend rows [list "estimate, rule double_width_test" {*}[estimate $out $net_name] $steiner]

# A buffer ahead of the far half of the loads, as repair splits a long net,
# moves them onto a new net, which is estimated again.
$net setNonDefaultRule $rule
set loads {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
  }
  if {[$iterm isOutputSignal]} {
    set origin [list $x $y]
  } else {
    lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {![info exists origin]} {
  fail "net $net_name has no driving pin of a cell"
}
set distances {}
foreach load $loads {
  lassign $load x y pin
  lappend distances [list [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}] $pin]
}
set far {}
foreach load [lrange [lsort -real -index 0 $distances] [expr {[llength $distances] / 2}] end] {
  lappend far [lindex $load 1]
}
set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $far] \
  -buffer_name ndr_estimate_buffer -net_name ndr_estimate_net]
set buffered [[[$block findInst [get_name $buffer]] findITerm Y] getNet]
if {$buffered eq "NULL" || [$buffered getName] eq $net_name} {
  fail "no new net behind the buffer on $net_name"
}
set buffered_name [$buffered getName]
set buffered_length [steiner_length $out $buffered_name]
lappend rows [list "estimate, new net $buffered_name, rule [rule_name $buffered]" \
  {*}[estimate $out $buffered_name] $buffered_length]

lappend rows [list "extraction, sign-off SS" {*}[spef_net $extraction $net_name] $routed]

# report
set channel [open $report w]
puts $channel "layout $layout"
puts $channel "extraction $extraction"
puts $channel "net $net_name, rule [$rule getName], $pins pins, driver $driver"
puts $channel [format "routed %.1f um (%s), Steiner %.1f um" $routed [join $layer_mix ", "] $steiner]
puts $channel ""
puts $channel [format "%-64s %9s %11s %9s %9s %8s %8s" case wire_fF coupling_fF res_ohm length_um fF/um ohm/um]
foreach row $rows {
  lassign $row label cap coupling resistance length
  set coupling [expr {[string match extraction* $label] ? [format %.2f $coupling] : "-"}]
  puts $channel [format "%-64s %9.2f %11s %9.1f %9.1f %8.4f %8.2f" $label $cap $coupling $resistance \
    $length [expr {$cap / $length}] [expr {$resistance / $length}]]
}
puts $channel ""
lassign [lindex $rows 0] -> cap -> resistance length
foreach row [lrange $rows 1 end] {
  lassign $row label other_cap -> other_resistance other_length
  puts $channel [format "%s, per um against the first row: capacitance %+.1f%%, resistance %+.1f%%" $label \
    [expr {100.0 * ($other_cap / $other_length / ($cap / $length) - 1)}] \
    [expr {100.0 * ($other_resistance / $other_length / ($resistance / $length) - 1)}]]
}
close $channel
puts "report written to $report"
