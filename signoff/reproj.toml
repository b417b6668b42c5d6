include = "signoff/reproj.limits.toml"
design = "design.json"

[files]
synth = "build/reproj/synth.v"
def = "build/reproj/final.def"
gds = "build/reproj/final.gds"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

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
