include = ["signoff/reproj.limits.toml", "signoff/reproj.power.toml", "signoff/reproj_eco2.frozen.toml"]
design = "eco/eco2/design.json"

# the layout of engineering change 2, made from the routed layout of the
# column-clamp change (release 1.1)
[vars]
layout = "build/eco2"
start = "build/eco1"

# the netlist synthesized from the changed RTL, for equivalence
[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the change's own targets, whose reasons the run record Macro clock gates
# gives
[[goal]]
figure = "power_mw"
max = 50

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[goal]]
figure = "port_skew_ns"
max = 0.0236

# The [frozen] table lists the start cells that the change removed or
# resized, so it is written from the change's layout (make eco2-frozen).

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# the directed runs on the change's copies of the sources
[[extra_bench]]
top = "reproj_directed_tb"
files = ["build/eco2/src/model/reproj_model.sv", "build/eco2/src/tb/reproj_tb_pkg.sv", "build/eco2/src/tb/reproj_directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=small_w", "+test=staging_full"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift-mode port budgets from the specification: 40% of the 5 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_sync.config_request", "u_ring_sync.config_ack", "u_ring_sync.status_request", "u_ring_sync.status_ack"]
reason = "request and acknowledge of the configuration and status four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.snapshot"]
to = ["u_ring_sync.config_copy"]
reason = "the ring holds the configuration snapshot still from before the request until the acknowledge returns, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_sync.status_hold"]
to = ["u_ring.status_copy"]
reason = "the core holds the status word still from before the request until the acknowledge returns, and the ring loads it only on the synchronized request"

# the immediate reset synchronizer outputs that block the ports
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ingest.valid_in", "u_comp.line_in"]
modes = ["func"]
reason = "port_block, the output of u_core_rst_sync, clears the D inputs of these port registers from the assertion of rst_n, as the specification requires of the ports; a register that goes metastable there feeds only state that core_reset clears two clk edges later, before a status snapshot or the configuration copy can take it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_comp.valid_out"]
modes = ["func"]
reason = "port_block, the output of u_core_rst_sync, clears the D input of the compositor's valid register from the assertion of rst_n, so that comp_pixel_valid is low from the first clk edge after it, as the specification requires of the port; the register drives the comp_pixel_valid pin and no register of the block, so a metastable value there reaches only that pin, in the one cycle after an edge that meets the assertion of rst_n"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_ring.frame", "u_ring.configuration", "u_ring.update_pending", "u_ring.transfer_current"]
modes = ["func"]
reason = "ring_block, the output of u_ring_rst_sync, stops the host operations from the first ring_clk edge that samples ring_rst_n low; ring_reset overwrites all four registers two edges later, ring_out is undefined while the pin is low, and cfg_reset holds the core side, so the core never loads a snapshot taken in between"

# the reset pins in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters two-flop synchronizers in the domains that it resets"

# In shift mode test_mode selects each reset pin in place of its synchronizer,
# so the tester drives the resets as static signals.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets still while it shifts"
