# ECO 1: FORMS_OUT and ERRORS count at the result port

# The frozen RTL, the bench and the unit tests are copied into ECO1_SOURCE and patched there.
ECO1_SOURCE := build/eco1/src
ECO1_PATCHES := eco/counters.patch eco/bench.patch eco/units.patch
ECO1_COPIED = $(shell find rtl tb tests/unit -type f ! -name '*.pyc' | LC_ALL=C sort)
ECO1_UNIT_TESTS := io sequencer
ECO1_CHECK_RUNS := apb stalls
SIGNOFF ?= signoff

.PHONY: eco1-source bench-eco1 bench-eco1-1ghz bench-eco1-base test-units-eco1 \
  $(foreach unit,$(ECO1_UNIT_TESTS),test-$(unit)-eco1)

# Copy and patch again only when a patch or a copied file changes its content
build/eco1/hash/source.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) $(ECO1_COPIED) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: eco1 source"; fi

# The bench patch may meet later edits of the bench, so it is applied with fuzz. The RTL and the
# unit tests are frozen, and their patches must apply exactly.
$(ECO1_SOURCE)/patched: build/eco1/hash/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb $(ECO1_SOURCE)/
	cp -r tests/unit $(ECO1_SOURCE)/tests/
	@cd $(ECO1_SOURCE) && for patch in counters:0 bench:3 units:0; do \
	  name=$${patch%:*}; \
	  echo "eco1: applying eco/$$name.patch"; \
	  patch -p1 --batch --forward --fuzz=$${patch#*:} --no-backup-if-mismatch < $(CURDIR)/eco/$$name.patch \
	    || { echo "eco1: FAIL, eco/$$name.patch does not apply to the copy in $(ECO1_SOURCE)"; exit 1; }; \
	done
	touch $@

eco1-source: $(ECO1_SOURCE)/patched

# Bench on the patched copy, at each grade
bench-eco1: $(ECO1_SOURCE)/patched
	$(SIGNOFF) run signoff/squaring_engine_eco1.toml --only lock,design,bench --out build/signoff/bench_eco1

bench-eco1-1ghz: $(ECO1_SOURCE)/patched
	$(SIGNOFF) run signoff/squaring_engine_eco1_1ghz.toml --only lock,design,bench --out build/signoff/bench_eco1_1ghz

# The patched bench on the frozen RTL, where the runs with the ECO's checks must fail
bench-eco1-base: $(ECO1_SOURCE)/patched
	VERILATE="$(VERILATE)" WORK=$(CURDIR)/build/eco1/base_bench sh eco/bench_base.sh \
	  $(ECO1_SOURCE)/tb/squaring_engine_tb.sv $(ECO1_CHECK_RUNS)

# Unit tests that read the patched files, on the patched copy
$(foreach unit,$(ECO1_UNIT_TESTS),test-$(unit)-eco1): test-%-eco1: $(ECO1_SOURCE)/patched
	SIMULATOR="$(SIMULATE)" WORK=$(CURDIR)/build/eco1/units/$* BUILD=$(CURDIR)/build/eco1/units/$* \
	  sh $(ECO1_SOURCE)/tests/unit/$*/run.sh

test-units-eco1: $(foreach unit,$(ECO1_UNIT_TESTS),test-$(unit)-eco1)
