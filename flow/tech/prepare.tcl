# usage: tclsh flow/tech/prepare.tcl OUT_DIR
# Writes run-time Liberty copies of the kit's LVT, RVT and SLVT cells into
# OUT_DIR/lib/CORNER, without the cells that dont_use.txt bars everywhere.
# Nothing else in the kit's files is changed.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh flow/tech/prepare.tcl OUT_DIR"
  exit 2
}

if {[info exists env(PLATFORM_DIR)]} {
  set platform_dir $env(PLATFORM_DIR)
} else {
  set platform_dir $env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_dir [file dirname [info script]]

# patterns barred everywhere
set barred {}
set channel [open $tech_dir/dont_use.txt]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line pattern allowed
  if {$allowed eq "-"} {
    lappend barred $pattern
  }
}
close $channel

proc is_barred {cell} {
  foreach pattern $::barred {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Copy one Liberty file, leaving out barred cells. Cells are the groups one
# level inside the library; braces inside quoted strings are not counted.
proc prune {source target} {
  if {[string match *.gz $source]} {
    set input [open "|gzip -dc $source"]
  } else {
    set input [open $source]
  }
  set output [open $target.part w]
  set depth 0
  set skipping 0
  set kept 0
  set dropped 0
  while {[gets $input line] >= 0} {
    set bare [regsub -all {"[^"]*"} $line {}]
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      if {[is_barred $cell]} {
        set skipping 1
        incr dropped
      } else {
        incr kept
      }
    }
    if {!$skipping} {
      puts $output $line
    }
    incr depth [regexp -all {\{} $bare]
    incr depth -[regexp -all {\}} $bare]
    if {$skipping && $depth == 1} {
      set skipping 0
    }
  }
  close $input
  close $output
  if {$depth != 0} {
    file delete $target.part
    error "$source: braces do not balance"
  }

  # a file with no cell left (the RVT and SLVT flops) is not written
  if {$kept == 0} {
    file delete $target.part $target
  } else {
    file rename -force $target.part $target
  }
  return [list $kept $dropped]
}

set families {
  AO     211120 .gz
  OA     211120 .gz
  SIMPLE 211120 .gz
  INVBUF 220122 .gz
  SEQ    220123 {}
}
set corners {ss SS ff FF tt TT}

foreach {corner tag} $corners {
  file mkdir $out_dir/lib/$corner
  foreach vt {LVT RVT SLVT} {
    foreach {family date suffix} $families {
      set name asap7sc7p5t_${family}_${vt}_${tag}_nldm_$date.lib
      lassign [prune $lib_dir/$name$suffix $out_dir/lib/$corner/$name] kept dropped
      puts [format "%-48s kept %3d dropped %3d" $corner/$name $kept $dropped]
    }
  }
}
