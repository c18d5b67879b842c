# Squaring engine sign-off settings common to the base and the ECO at both grades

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
