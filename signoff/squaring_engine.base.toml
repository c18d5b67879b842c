# Squaring engine sign-off settings of the base layout, common to both grades

[vars]
synth = "build/flow/synth"
final = "build/flow/final"

[files]
synth = "$synth/squaring_engine.v"
def = "$final/squaring_engine.def"
gds = "$final/squaring_engine.gds"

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

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py"
command = "make check-spares STAGE=final"
says = "check-spares: FAIL, 2 problems in 700 spare cells"
release = true
needs = ["build/flow/final/squaring_engine.def", "views/squaring_engine.spares.csv"]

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
committed = "views/squaring_engine.spares.csv"
built = "build/flow/views/squaring_engine.spares.csv"

[[rebuilt]]
committed = "views/squaring_engine.summary.txt"
built = "build/flow/views/squaring_engine.summary.txt"
