# usage: tclsh tools/drop_ports.tcl NETLIST COPY PORT..
# Writes a copy of a flat netlist in which the named ports of the top are
# inner wires, for an equivalence check against a reference without them.

lassign $argv source target
set ports [lrange $argv 2 end]
set channel [open $source]
set text [read $channel]
close $channel

foreach port $ports {
  # header
  set start [string first "module " $text]
  set end [string first ";" $text $start]
  set header [string range $text $start $end]
  set count [regsub -all "\\s*\\m$port\\M\\s*,|,\\s*\\m$port\\M(?=\\s*\\))" $header {} header]
  set text [string replace $text $start $end $header]

  # declaration
  incr count [regsub -line "^(\\s*)output(\\s.*\\s|\\s)$port\\s*;" $text "\\1wire\\2$port;" text]
  if {$count != 2} {
    puts stderr "drop_ports: $port is not a port of the top in $source"
    exit 1
  }
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
