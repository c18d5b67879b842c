# Test targets

include tools/simulation.mk
-include tests/checks.mk

SIGNOFF ?= signoff
CONFIG := signoff/squaring_engine.toml
UNIT_TESTS := lehmer reciprocal sequencer datapath division io window array

.PHONY: test test-units test-model bench mutants ci signoff $(addprefix test-,$(UNIT_TESTS))

# Run each unit testbench
$(addprefix test-,$(UNIT_TESTS)): test-%:
	SIMULATOR="$(SIMULATE)" sh tests/unit/$*/run.sh

test-units: $(addprefix test-,$(UNIT_TESTS))

# Check the engine model against the mathematical model
test-model:
	$(PYTHON) tests/model/run.py

# Run the top-level testbench through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff/mutants

test: test-units test-model bench

# Continuous integration: tests, the flow through placement and its checks
# CI builds the datapath testbench at the shipped lane count only, since each build takes minutes
ci: export LANES_LIST = 4
ci: test-units test-model mutants place check-floorplan early
	sh scripts/pending_gate.sh equiv $(MAKE) --no-print-directory equiv
	@echo "ci: every step passed"

# Rebuild to GDS and the hand-off views, then the own checks and the whole sign-off
signoff:
	$(MAKE) gds views
	@status=0; \
	$(MAKE) checks STAGE=final || status=1; \
	$(SIGNOFF) run $(CONFIG) -j 4 || status=1; \
	exit $$status
