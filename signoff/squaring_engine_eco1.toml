# Squaring engine ECO 1 sign-off configuration, 850 MHz grade
include = ["signoff/squaring_engine_eco1.limits.toml", "signoff/squaring_engine.block.toml", "signoff/squaring_engine_eco1.layout.toml"]
design = "design_eco1.json"
patience = 3

# Core period in ps, which constraints/func.sdc reads
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
