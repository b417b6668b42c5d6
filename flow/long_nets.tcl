# pin bounding box of a net in um, and its driving instance
proc net_span {net} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return [list 0.0 $driver]
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
  return [list $length $driver]
}

# Long nets get an inverter or buffer of at least the given drive, and a
# logic gate that drives one gets the strongest drive of its function up to
# that. The placement estimate prices every um of wire alike, but a net that
# crosses the sparse channels between macros extracts with less capacitance
# than the spine's, and a weak driver turns that difference into tens of ps
# over a crossing. A strong driver keeps the estimate close to extraction.
proc size_long_net_drivers {min_length min_drive} {
  set sized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    lassign [net_span $net] length driver
    if {$driver eq "" || $length < $min_length || [$driver isDoNotTouch]} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock]} continue
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> kind drive fast suffix]} continue
    if {$drive >= $min_drive || $kind in {ICG CKINVDC TIEHI TIELO}} continue
    if {$kind eq "INV"} {
      set target INVx${min_drive}_$suffix
    } elseif {$kind eq "BUF"} {
      set target BUFx${min_drive}f_$suffix
    } else {
      set target ""
      set best $drive
      foreach cell [get_lib_cells -quiet ${kind}x*_$suffix] {
        if {[regexp "^${kind}x(\\d+)${fast}_$suffix\$" [get_name $cell] -> strength]
            && $strength > $best && $strength <= $min_drive} {
          set target [get_name $cell]
          set best $strength
        }
      }
    }
    if {$target eq "" || [get_lib_cells -quiet $target] eq ""} continue
    replace_cell [$driver getName] $target
    incr sized
  }
  puts "long nets: $sized drivers sized up to x$min_drive"
}

# Very long nets are routed at double spacing. Buses of them run side by
# side on M6 and M7 across the channels, where coupling took up to 78% of
# their extracted capacitance, which no placement or route estimate sees.
# The nets ahead of asynchronous set and reset pins get the same rule, which
# keeps switching neighbours from throwing a glitch onto a reset.
proc space_long_nets {min_length async_pins} {
  set block [ord::get_db_block]
  create_ndr -name long_net_spacing -spacing *2
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    lassign [net_span $net] length driver
    if {$length >= $min_length} {
      dict set nets [$net getName] 1
    }
  }
  set long [dict size $nets]

  # back from each asynchronous pin through buffers and inverters
  set frontier {}
  foreach inst [$block getInsts] {
    foreach pin $async_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set reset 0
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    incr reset
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
  foreach name [dict keys $nets] {
    assign_ndr -ndr long_net_spacing -net $name
  }
  puts "double spacing: $long long nets and $reset reset nets"
}
