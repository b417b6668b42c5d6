# usage: tclsh tests/cases/handoff_views.tcl HANDOFF_DIR OUT_DIR
# Links the hand-off views into OUT_DIR, drops the pin ring_out from the
# abstract and takes the clock flag off ring_clk in the fast timing view.

lassign $argv source_dir out_dir
set views {reproj.gds reproj.lef reproj.v reproj_pg.v reproj_ss.spef reproj_ff.spef reproj.sdc reproj_ss.lib reproj_ff.lib reproj_tt.lib}
foreach view $views {
  if {![file isfile $source_dir/$view] || [file size $source_dir/$view] == 0} {
    puts stderr "missing or empty input $source_dir/$view"
    exit 1
  }
}
file delete -force $out_dir
file mkdir $out_dir

proc edit {view pattern replacement} {
  set channel [open $::source_dir/$view]
  set text [read $channel]
  close $channel
  if {![regsub $pattern $text $replacement text]} {
    puts stderr "$pattern not found in $view"
    exit 1
  }
  set channel [open $::out_dir/$view w]
  puts -nonewline $channel $text
  close $channel
}

edit reproj.lef {\n  PIN ring_out\n.*?\n  END ring_out\n} \n
edit reproj_ff.lib {(pin\("ring_clk"\) \{[^\}]*?)\n\s*clock : true;} {\1}

foreach view $views {
  if {![file exists $out_dir/$view]} {
    file link -symbolic $out_dir/$view [file normalize $source_dir/$view]
  }
}
