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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"
