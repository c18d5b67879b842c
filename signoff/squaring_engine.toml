# Squaring engine sign-off configuration
include = "signoff/squaring_engine.limits.toml"
design = "design.json"
patience = 3

[vars]
synth = "build/flow/synth"
final = "build/flow/final"

[files]
synth = "$synth/squaring_engine.v"
def = "$final/squaring_engine.def"
gds = "$final/squaring_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"

# Scan ports carry the stream budgets in func, where scan_en holds them idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
