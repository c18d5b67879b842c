# Squaring engine ECO 1 sign-off settings of the layout, common to both grades

[vars]
synth = "build/eco1/synth"
final = "build/flow/eco1/final"

[files]
synth = "$synth/squaring_engine.v"
def = "$final/squaring_engine.def"
gds = "$final/squaring_engine.gds"

# Metal-only: the base's cells, pins and outline, and every wire but those of the changed nets
# The nets are those of eco/changes.txt, which eco/counters.tcl writes.
[frozen]
start = "build/flow/final/squaring_engine.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["_011225_", "_011512_", "_011518_", "_055964_", "eco_error_event_next", "eco_last_taken_n", "eco_ready_delayed", "eco_result_error", "eco_result_error_sent_n", "eco_result_error_sent_next", "eco_result_error_sent_next_n", "eco_result_sent_n", "eco_result_sent_next", "eco_valid_last", "net4229", "net4235", "net7352", "net9143", "scan_net_75282", "scan_net_75283", "spare_c0_r1_low", "spare_c6_r2_low"]
reason = "the counters ECO moves pins of these nets onto spare cells, so each is routed again in a session where every other net is held as special wiring"

# Frozen figures: nothing added, removed, moved or resized, and exactly the listed nets rerouted
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 22
max = 22

# Committed hand-off views of the ECO, each equal to the one that make eco1-views writes
[[rebuilt]]
committed = "views/eco1/squaring_engine.lef"
built = "build/flow/eco1/views/squaring_engine.lef"

[[rebuilt]]
committed = "views/eco1/squaring_engine.*.lib"
built = "build/flow/eco1/views/squaring_engine.*.lib"

[[rebuilt]]
committed = "views/eco1/squaring_engine.*.sdc"
built = "build/flow/eco1/views/squaring_engine.*.sdc"

[[rebuilt]]
committed = "views/eco1/squaring_engine.scan_chains.json"
built = "build/flow/eco1/views/squaring_engine.scan_chains.json"

[[rebuilt]]
committed = "views/eco1/squaring_engine.scan.def"
built = "build/flow/eco1/views/squaring_engine.scan.def"

[[rebuilt]]
committed = "views/eco1/squaring_engine.spares.csv"
built = "build/flow/eco1/views/squaring_engine.spares.csv"

[[rebuilt]]
committed = "views/eco1/squaring_engine.summary.txt"
built = "build/flow/eco1/views/squaring_engine.summary.txt"

# The readable list of the ECO's changes, as eco/counters.tcl writes it
[[rebuilt]]
committed = "eco/changes.txt"
built = "build/flow/eco1/changes.txt"

# Faults that the own checks must catch on the ECO's layout
[[fault]]
name = "eco1_m7_wire_on_stripe"
build = "python3 tests/faults/m7_wire_on_stripe.py build/flow/eco1/final/squaring_engine.def"
command = "make eco1-checks-one CHECK=check-m7"
says = "check-m7: FAIL, 1 block shapes on"
release = true
needs = ["build/flow/eco1/final/squaring_engine.def", "build/flow/eco1/views/squaring_engine.lef"]

[[fault]]
name = "eco1_slvt_over_limit"
build = "python3 tests/faults/slvt_over_limit.py build/flow/eco1/final/squaring_engine.def"
command = "make eco1-checks-one CHECK=check-slvt"
says = "check-slvt: FAIL, SLVT in 29"
release = true
needs = ["build/flow/eco1/final/squaring_engine.def"]

[[fault]]
name = "eco1_spare_moved"
build = "python3 tests/faults/spare_moved.py build/flow/eco1/final/squaring_engine.def"
command = "make eco1-checks-one CHECK=check-spares"
says = "check-spares: FAIL, 2 problems in 700 spare cells"
release = true
needs = ["build/flow/eco1/final/squaring_engine.def", "views/squaring_engine.spares.csv"]
