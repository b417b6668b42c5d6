source flow/config.tcl
read_db $build_dir/5_global_place.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# root clock port of a flop, through clock gates and clock buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      error "clock of [$inst getName] comes from [$cell getName] ($master)"
    }
  }
  error "clock of [$inst getName] is too deep"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
foreach {root flops} $domains {
  puts "clock $root: [llength $flops] scan flops"
}
foreach root [dict keys $domains] {
  if {$root ni [dict keys $scan_chains]} {
    error "scan flops on an unknown clock root '$root'"
  }
}
dict for {root flops} $domains {
  foreach inst $flops {
    dict set domain_of $inst $root
  }
}

# first stage of a synchronizer: its data come from a flop of the other domain
proc is_sync_first {inst} {
  global domain_of
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $domain_of $source]} {
      return [expr {[dict get $domain_of $source] ne [dict get $domain_of $inst]}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set sync_first {}
dict for {inst root} $domain_of {
  if {[is_sync_first $inst]} {
    lappend sync_first [$inst getName]
  }
}
puts "synchronizer first stages: [llength $sync_first]"
foreach name [lsort $sync_first] {
  puts "  $name"
}

# order a stripe up its west half and down its east half, snaking across bands
proc order_stripe {flops band} {
  set items {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -real -index 1 $items]
  set half [expr {[llength $items] / 2}]
  set halves [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
  set order {}
  foreach side {0 1} {
    set bands {}
    foreach item [lindex $halves $side] {
      dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side == 1} {
      set keys [lreverse $keys]
    }
    set flip $side
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# equal stripes west to east
proc split_chains {flops count} {
  set items {}
  foreach inst $flops {
    lappend items [list $inst [lindex [location $inst] 0]]
  }
  set items [lsort -real -index 1 $items]
  set total [llength $items]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set stripe {}
    foreach item [lrange $items $first $last] {
      lappend stripe [lindex $item 0]
    }
    lappend chains [order_stripe $stripe 10.0]
  }
  return $chains
}

set chains {}
foreach {clock count} $scan_chains {
  lappend chains {*}[split_chains [dict get $domains $clock] $count]
}

# the input of a port's driving buffers that a tie cell feeds, or the port itself
proc scan_out_sink {bterm} {
  set net [$bterm getNet]
  set sink $bterm
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $sink
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      return $sink
    }
    if {![string match BUF* $master]} {
      error "[$bterm getName] is driven by [$cell getName] ($master)"
    }
    set sink [$cell findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  # move a synchronizer's first stage away from the end of the chain
  set tail [llength $chain]
  while {$tail > 1 && [is_sync_first [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr tail -1
  }
  if {[is_sync_first [lindex $chain end]]} {
    error "chain $index can only end on a synchronizer"
  }

  set scan_in [$block findBTerm "$scan_in_port\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [output_net $inst]
  }

  set sink [scan_out_sink [$block findBTerm "$scan_out_port\[$index\]"]]
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  puts "chain $index: [llength $chain] flops, clock [dict get $domain_of [lindex $chain 0]]"
  incr index
}

# tie cells left without loads
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $build_dir/6_scan_stitch.odb
write_def $build_dir/6_scan_stitch.def
