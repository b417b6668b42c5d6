# resets
# rst_n and ring_rst_n are asynchronous at the pins. They reach the reset
# synchronizers, and rst_n also blocks the core ports at once, so their paths
# are bounded to one period of clk in the mode at hand (reset_bound, set by
# the mode's file) and have no hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
