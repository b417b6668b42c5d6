source flow/config.tcl
read_db $build_dir/3_pdn.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# every flop but the reset synchronizers becomes its scan twin
set swapped 0
set kept {}
foreach inst [lsort [$block getInsts]] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_\w+)$} $name -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    # the scan twin has two more pins, so the flop is rebuilt under its own name
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[string match SDF* $name] || [string match ICG* $name]} {
    continue
  } elseif {$name eq $reset_sync_master} {
    lappend kept [$inst getName]
  } else {
    error "flop [$inst getName] ($name) has no scan twin"
  }
}
puts "scan flops $swapped, left without scan [llength $kept]"
foreach name $kept {
  puts "  $name"
}

write_db $build_dir/4_scan_swap.odb
write_def $build_dir/4_scan_swap.def
