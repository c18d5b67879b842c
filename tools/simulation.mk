# Simulator and equivalence checker commands for the test targets

SIMULATE = poppy sim --seed 1 --threads 3
VERILATE = poppy verilate
EQUIVALENCE_CHECK = eqcheck --config

# Check that the tools are installed
.PHONY: tool-check
tool-check:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
