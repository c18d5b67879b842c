# Test targets

include tools/simulation.mk
-include tests/checks.mk

SIGNOFF ?= signoff
CONFIG := signoff/squaring_engine.toml
UNIT_TESTS := lehmer reciprocal sequencer datapath division io window array sram

.PHONY: test test-units test-model bench bench-1ghz bench-1100mhz mutants regression ci ci-regression ci-flow ci-units ci-equiv signoff $(addprefix test-,$(UNIT_TESTS))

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

# The bench again at the 1 GHz grade's period, from that grade's design description
bench-1ghz:
	$(SIGNOFF) run signoff/squaring_engine_1ghz.toml --only lock,design,bench --out build/signoff/bench_1ghz

# The same at the 1.1 GHz grade's period
bench-1100mhz:
	$(SIGNOFF) run signoff/squaring_engine_1100mhz.toml --only lock,design,bench --out build/signoff/bench_1100mhz

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff/mutants

# Bench, coverage and mutants in one run, as CI runs them from RTL freeze on
regression:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/regression

test: test-units test-model bench

# Continuous integration: tests, the flow through placement and its checks
# Three groups of steps run side by side: the sign-off regression with the bench at the 1 GHz and
# 1.1 GHz grades, the flow with its checks and the gating check against release 2.0, and the unit tests.
# Each group runs its steps in turn and gives each step's time. CI builds the datapath testbench at the shipped lane count only.
ci:
	@echo "ci: the regression, the flow and the unit tests side by side"
	@LANES_LIST=4 $(MAKE) --no-print-directory -j 3 --output-sync=target ci-regression ci-flow ci-units
	@echo "ci: every step passed"

ci-regression:
	@MAKE="$(MAKE)" sh scripts/ci_steps.sh regression bench-1ghz bench-1100mhz

ci-flow:
	@MAKE="$(MAKE)" sh scripts/ci_steps.sh place check-floorplan early ci-equiv check-gating check-gating-fault

ci-units:
	@MAKE="$(MAKE)" sh scripts/ci_steps.sh test-model $(addprefix test-,$(UNIT_TESTS))

# Prove the placed netlist equal to the RTL
ci-equiv:
	sh scripts/pending_gate.sh equiv $(MAKE) --no-print-directory equiv

# Release run: the block to GDS and its hand-off views, shown equal to the layout that was signed off,
# the own checks, the whole sign-off of each grade and the worst path of each class on each grade's
# parasitics
# Each step prints its wall time. Each verdict keeps its own exit status, and a grade is judged at the
# release bars only while signoff/pending lists nothing of its configuration, since those bars admit
# nothing open.
GRADE_CONFIGS := squaring_engine squaring_engine_1ghz squaring_engine_1100mhz
LAYOUT_RECORD := runs/release_2_3.sha256
timed = start=$$(date +%s); $(1); result=$$?; echo "signoff: $(2) took $$(( $$(date +%s) - start )) s, exit status $$result"; [ $$result -eq 0 ]
signoff:
	@$(call timed,$(MAKE) gds views,the block to GDS and its views)
	@status=0; \
	if sha256sum -c $(LAYOUT_RECORD); then echo "signoff: the DEF and GDS equal $(LAYOUT_RECORD)"; \
	else echo "signoff: FAIL, the DEF or GDS differs from $(LAYOUT_RECORD)"; status=1; fi; \
	$(call timed,$(MAKE) checks STAGE=final,the own checks) || status=1; \
	for config in $(GRADE_CONFIGS); do \
	  if grep -q "^$$config:" signoff/pending; then release=""; else release="--release"; fi; \
	  $(call timed,$(SIGNOFF) run signoff/$$config.toml -j 6 $$release,sign-off of $$config $${release:-without --release}) || status=1; \
	done; \
	$(call timed,$(MAKE) paths GRADE=850mhz && $(MAKE) paths GRADE=1ghz && $(MAKE) paths GRADE=1100mhz,the paths of the three grades) || status=1; \
	exit $$status

# Program: its ROM in the build folder, and the trace harness and the top-level bench on it
PROGRAM_ROM := build/program/sequencer_rom.sv
TRACE_VECTORS ?= tests/cases/single.mem

.PHONY: program check-encoding trace bench-program trace-costs cycles

# Replace the ROM only when its words change, so the bench is not rebuilt for nothing
program:
	$(PYTHON) model/assemble.py --rom $(PROGRAM_ROM).new --listing build/program/listing.txt
	@if cmp -s $(PROGRAM_ROM).new $(PROGRAM_ROM); then rm $(PROGRAM_ROM).new; else mv $(PROGRAM_ROM).new $(PROGRAM_ROM); fi

check-encoding:
	$(PYTHON) tests/debug/check_encoding.py

trace:
	sh tests/debug/run.sh $(TRACE_VECTORS)

bench-program: program
	VERILATE="$(VERILATE)" WORK=build/debug/bench_program sh tests/debug/bench.sh $(PROGRAM_ROM)

# Split the cycles by which the RTL exceeds the model on the workload
trace-costs:
	sh tests/debug/run.sh tests/cases/workload.mem
	$(PYTHON) tests/debug/cycle_compare.py build/debug/harness/workload.rtl.log build/debug/harness/workload.model.log

# Predict the bench from the RTL's costs
cycles:
	$(PYTHON) model/engine.py --costs rtl
