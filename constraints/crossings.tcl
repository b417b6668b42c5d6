# clock crossings
# Kept modules are levels in synthesis and part of the cell names in a flat
# netlist, so the names below are joined with the separator in use.
if {[llength [get_cells -quiet u_ring_sync]]} {
  set level /
} else {
  set level .
}
set core_captures [get_pins [list \
  u_ring_sync${level}u_config_request_sync${level}meta*/D \
  u_ring_sync${level}u_status_ack_sync${level}meta*/D \
  u_ring_sync${level}config_copy*/D]]
set ring_captures [get_pins [list \
  u_ring_sync${level}u_config_ack_sync${level}meta*/D \
  u_ring_sync${level}u_status_request_sync${level}meta*/D \
  u_ring${level}status_copy*/D]]

# Configuration and status pass between clk and ring_clk by four-phase
# handshakes. Request and acknowledge enter two-flop synchronizers, and the
# word behind them stays still from before the request until the acknowledge
# returns. Each crossing path is bounded to one core period, which keeps the
# bits of a word within one core cycle of each other, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_captures
set_false_path -hold -from [get_clocks ring_clk] -to $core_captures
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $ring_captures
set_false_path -hold -from [get_clocks clk] -to $ring_captures
