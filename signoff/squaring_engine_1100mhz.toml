# Squaring engine sign-off configuration, 1.1 GHz grade
include = ["signoff/squaring_engine_1100mhz.limits.toml", "signoff/squaring_engine.block.toml", "signoff/squaring_engine.base.toml"]
design = "design_1100mhz.json"
patience = 3

# Core period in ps, which constraints/func.sdc reads
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
