source flow/config.tcl
read_db $build_dir/4_scan_swap.odb
source $tech_dir/liberty.tcl
source $tech_dir/settings.tcl
source $tech_dir/layers.tcl
# scan paths are timed too, so that shift gets its hold repair
set ::scan_pins_free 1
read_sdc $sdc_file

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each strip macro's address and control registers are held in its half of the
# pin channel, level with those pins, so the register-to-macro hop stays short.
set guided 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $strip_master} {
    continue
  }
  set flops {}
  set pins_low 1e12
  set pins_high -1e12
  foreach iterm [$macro getITerms] {
    if {![regexp "^([join $strip_control_pins |])" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pins_low [expr {min($pins_low, [$box yMin])}]
    set pins_high [expr {max($pins_high, [$box yMax])}]
    # walk back through the output inverter or buffer to a register that feeds no other macro
    set net [$iterm getNet]
    set cells {}
    for {set depth 0} {$depth < 4} {incr depth} {
      set private 1
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {[$load isInputSignal] && $sink ne $macro && [[$sink getMaster] isBlock]} {
          set private 0
        }
      }
      set driver [driver_of $net]
      if {!$private || $driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      lappend cells $cell
      if {[string match SDF* $master]} {
        set flops [concat $flops $cells]
        break
      }
      if {![regexp {^(BUF|INV)} $master]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set box [$macro getBBox]
  set halo [expr {round($macro_halo_x * 1000)}]
  set half [expr {round(($pin_channel / 2 - $macro_halo_x) * 1000)}]
  set margin [expr {round($register_margin * 1000)}]
  if {[$macro getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $halo - $half}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $half}]
  }
  regexp $macro_index_pattern [$macro getName] -> index
  set name strip_address_$index
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set core [$block getCoreArea]
  set y1 [expr {max($pins_low - $margin, [$core yMin])}]
  set y2 [expr {min($pins_high + $margin, [$core yMax])}]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach flop [lsort -unique $flops] {
    $group addInst $flop
    incr guided
  }
}
puts "address and control registers held beside their macros: $guided"

# Port registers of the listed interfaces are held in a strip along their
# pins: forward from an input port through gates to the registers that it
# feeds, back from an output port through buffers and inverters to its register.
proc port_cells {net direction} {
  set cells {}
  set frontier [list $net]
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} continue
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          lappend cells $cell
          if {[$master isSequential]} continue
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          lappend cells $cell
          if {[$master isSequential] || ![regexp {^(BUF|INV)} [$master getName]]} continue
          lappend next [[$cell findITerm A] getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $cells]
}

set edge_ports {}
foreach {name clock direction budget ports} $port_interfaces {
  if {$name in $edge_register_interfaces} {
    foreach pattern $ports {
      lappend edge_ports {*}[lsort [get_ports $pattern]]
    }
  }
}
set core [$block getCoreArea]
set depth [expr {round($edge_register_depth * 1000)}]
set margin [expr {round($edge_register_margin * 1000)}]
set pins_low 1e12
set pins_high -1e12
set edge_cells {}
foreach port $edge_ports {
  set bterm [$block findBTerm [get_full_name $port]]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found || $x < [$core xMax]} {
    error "port [$bterm getName] is not placed on the east edge"
  }
  set pins_low [expr {min($pins_low, $y)}]
  set pins_high [expr {max($pins_high, $y)}]
  set edge_cells [concat $edge_cells [port_cells [$bterm getNet] [$bterm getIoType]]]
}
set edge_cells [lsort -unique $edge_cells]
set edge_flops 0
foreach cell $edge_cells {
  if {[[$cell getMaster] isSequential]} {
    incr edge_flops
  }
}
if {$edge_flops == 0} {
  error "no port registers found for $edge_register_interfaces"
}
set region [odb::dbRegion_create $block edge_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - $depth}] [expr {int($pins_low) - $margin}] \
  [$core xMax] [expr {int($pins_high) + $margin}]
set group [odb::dbGroup_create $region edge_registers]
foreach cell $edge_cells {
  $group addInst $cell
}
puts "port registers held at the east pins: $edge_flops, with [expr {[llength $edge_cells] - $edge_flops}] gates"

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/5_global_place.odb
write_def $build_dir/5_global_place.def
