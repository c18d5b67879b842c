# Squaring engine sign-off settings of the layout, common to both grades

[vars]
synth = "build/flow/synth"
final = "build/flow/final"

[files]
synth = "$synth/squaring_engine.v"
def = "$final/squaring_engine.def"
gds = "$final/squaring_engine.gds"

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the raw core reset enters only its own reset synchronizer, whose plain flops assert and release it on core_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "the raw APB reset enters only its own reset synchronizer, whose plain flops assert and release it on apb_clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]"]
modes = ["func"]
reason = "the synchronized core reset is brought into the APB domain through a two-flop synchronizer, so the APB slave can refuse core accesses during it"

# The same resets in scan shift, where scan_en is no longer held and the crossing search sees them too
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["shift"]
reason = "the synchronizer's flops are plain flops outside the chains, so in shift the raw core reset still enters only them, and the tester holds it inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage"]
modes = ["shift"]
reason = "the synchronizer's flops are plain flops outside the chains, so in shift the raw APB reset still enters only them, and the tester holds it inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]"]
modes = ["shift"]
reason = "the synchronized core reset reaches the APB domain only through its two-flop synchronizer in shift as in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.busy", "u_bridge.request"]
reason = "four-phase request and acknowledge of the domain bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write_data", "u_bridge.hold_write", "u_bridge.hold_select_l", "u_bridge.hold_limb", "u_bridge.hold_address"]
reason = "request fields held stable in the APB domain while the request is high, taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_error", "u_bridge.response_data"]
reason = "response fields held stable in the core domain while the acknowledge is high, taken by the APB side when the synchronized acknowledge rises"

# Group flags paired by bit position
[[retimed]]
registers = ["u_multiply.operand_high*", "u_multiply.high_q*"]
reason = "operand_high and high_q are one-bit arrays with one entry per lane group. The rtl check reads each as a two-bit vector whose bit 0 holds group 1, and pairs that bit with the netlist register of group 0, so both operand_high registers and the column and retire registers fed by high_q read as changed. Paired by group, make prove-retimed proves all 548 of these next states equal to the RTL's on the final netlist"

# Faults that the own checks must catch
[[fault]]
name = "m7_wire_on_stripe"
build = "python3 tests/faults/m7_wire_on_stripe.py"
command = "make check-m7 STAGE=final"
says = "check-m7: FAIL, 1 block shapes on"
release = true
needs = ["build/flow/final/squaring_engine.def", "build/flow/views/squaring_engine.lef"]

[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_over_limit.py"
command = "make check-slvt STAGE=final"
says = "check-slvt: FAIL, SLVT in 29"
release = true
needs = ["build/flow/final/squaring_engine.def"]

[[fault]]
name = "scan_chain_order"
build = "python3 tests/faults/scan_chain_order.py"
command = "make check-scan STAGE=final"
says = "check-scan: FAIL in json def"
release = true
needs = ["build/flow/final/squaring_engine.v", "build/flow/scan_chains.json", "build/flow/views/squaring_engine.scan_chains.json", "build/flow/views/squaring_engine.scan.def"]

# The reset check reads the stage's netlist, so the patched RTL is synthesized again and checked at that stage.
[[fault]]
name = "form_out_last_unreset"
patch = "tests/faults/form_out_last_unreset.patch"
build = "make synth"
command = "make check-reset STAGE=synth"
says = "check-reset: FAIL in rtl netlist"
needs = ["build/flow/synth/squaring_engine.v"]

# Committed hand-off views, each equal to the one that make views writes from the final database
[[rebuilt]]
committed = "views/squaring_engine.lef"
built = "build/flow/views/squaring_engine.lef"

[[rebuilt]]
committed = "views/squaring_engine.*.lib"
built = "build/flow/views/squaring_engine.*.lib"

[[rebuilt]]
committed = "views/squaring_engine.*.sdc"
built = "build/flow/views/squaring_engine.*.sdc"

[[rebuilt]]
committed = "views/squaring_engine.scan_chains.json"
built = "build/flow/views/squaring_engine.scan_chains.json"

[[rebuilt]]
committed = "views/squaring_engine.scan.def"
built = "build/flow/views/squaring_engine.scan.def"

[[rebuilt]]
committed = "views/squaring_engine.summary.txt"
built = "build/flow/views/squaring_engine.summary.txt"
