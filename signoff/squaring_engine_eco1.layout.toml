# Squaring engine ECO 1 sign-off settings of the layout, common to both grades

[vars]
synth = "build/eco1/synth"
final = "build/flow/eco1"

[files]
synth = "$synth/squaring_engine.v"
def = "$final/squaring_engine.def"
gds = "$final/squaring_engine.gds"
