# Squaring engine sign-off configuration, 850 MHz grade
include = ["signoff/squaring_engine.limits.toml", "signoff/squaring_engine.block.toml", "signoff/squaring_engine.base.toml"]
design = "design.json"
patience = 3

# Core period in ps, which constraints/func.sdc reads
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
