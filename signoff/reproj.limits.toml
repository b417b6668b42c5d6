# reproj: limits from the statement of work

kind = "block"
kit = "asap7"

# about 50,000 planned; twice that as the ceiling on the planned size
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for static IR drop
[power]
macro_mw.fakeram7_2048x39 = 1.2
macro_mw.fakeram_256x128 = 0.8

# core and ring clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 200 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# every port: a neighbouring block's buffer and input
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ISP stream, west edge
[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.425]

# pose port, north edge
[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# compositor, east edge
[[timing.port]]
name = "comp_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

# line start to first pixel
[[goal]]
figure = "bench_line_latency_cycles"
max = 30

# first to last pixel of a row, inclusive
[[goal]]
figure = "bench_row_span_cycles"
max = 2048

# outline fixed at RTL freeze: die 339.552 x 440.904 um, core 337.392 x 438.750 um
[[goal]]
figure = "die_area_um2"
max = 149710
