# Simulator and equivalence checker commands for the test targets

SIMULATE = poppy sim --seed 1 --threads 3
VERILATE = poppy verilate
EQUIVALENCE_CHECK = eqcheck --config
