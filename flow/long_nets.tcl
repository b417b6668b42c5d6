# Long nets get an inverter or buffer of at least the given drive. The
# placement estimate prices every um of wire alike, but a net that crosses
# the sparse channels between macros extracts with less capacitance than the
# spine's, and a weak driver turns that difference into tens of ps over a
# crossing. A strong driver keeps the estimate close to extraction.
proc size_long_net_drivers {min_length min_drive} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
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
    if {$driver eq "" || [llength $xs] < 2} continue
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
    if {$length < $min_length} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> kind drive suffix]} continue
    if {$drive >= $min_drive} continue
    if {$kind eq "INV"} {
      set target INVx${min_drive}_$suffix
    } else {
      set target BUFx${min_drive}f_$suffix
    }
    if {[get_lib_cells -quiet $target] eq ""} continue
    replace_cell [$driver getName] $target
    incr sized
  }
  puts "long nets: $sized drivers sized up to x$min_drive"
}
