# Own checks of the netlists and layouts

ifndef CHECKS_INCLUDED
CHECKS_INCLUDED := 1

include tools/equivalence.mk

CHECKS := build/checks
SYNTH_NETLIST ?= $(FLOW)/synth/squaring_engine.v
PLACED_DEF ?= $(FLOW)/placed.def
FINAL_DEF ?= $(FLOW)/final/squaring_engine.def
FINAL_NETLIST ?= $(FLOW)/final/squaring_engine.v
FINAL_SPEF ?= $(wildcard $(FLOW)/views/squaring_engine.*.spef)
ABSTRACT_LEF ?= $(wildcard $(FLOW)/views/squaring_engine.lef)
SCAN_CHAINS ?= $(if $(filter final,$(STAGE)),$(FLOW)/views/squaring_engine.scan_chains.json,$(FLOW)/scan_chains.json)
SCAN_DEF ?= $(FLOW)/views/squaring_engine.scan.def
FLOORPLAN_RECORD ?= $(FLOW)/floorplan.txt
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SRAM_MODEL := tb/models/fakeram_256x64.sv

# The specification caps SLVT at 28% of the cells.
SLVT_LIMIT_PCT := 28

# The furthest stage that the flow has reached, and its DEF and netlist
STAGE ?= $(if $(wildcard $(FINAL_DEF)),final,$(if $(wildcard $(PLACED_DEF)),placed,synth))
CHECK_DEF ?= $(if $(filter final,$(STAGE)),$(FINAL_DEF),$(PLACED_DEF))
CHECK_NETLIST ?= $(CHECKS)/$(STAGE)/squaring_engine.v
EQUIV_NETLIST ?= $(CHECK_NETLIST)
RESET_NETLIST ?= $(CHECK_NETLIST)

STAGE_CHECKS_synth := equiv check-reset check-slvt check-gating
STAGE_CHECKS_placed := equiv check-scan check-reset check-slvt check-utilization check-gating
STAGE_CHECKS_final := $(STAGE_CHECKS_placed) check-clocks check-m7 prove-retimed check-spares check-reset-fault check-gating-fault

.PHONY: checks equiv check-scan check-reset check-slvt check-utilization check-clocks check-m7 prove-retimed check-spares

# Require an input, so a check that cannot run fails
need = @for file in $(1); do [ -s "$$file" ] || { echo "$@: FAIL, cannot run: $$file is missing"; exit 1; }; done

# Write a flat netlist of a stage unless it was written from that source since its last change
# This runs in the recipes, not as a prerequisite, because the stage can change while make runs.
NETLIST_SOURCE_synth = $(SYNTH_NETLIST)
NETLIST_SOURCE_placed = $(PLACED_DEF)
NETLIST_SOURCE_final = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FINAL_DEF))
define flat_netlist
	@netlist="$(1)"; \
	  case "$$netlist" in $(CHECKS)/synth/*) source=$(NETLIST_SOURCE_synth);; $(CHECKS)/placed/*) source=$(NETLIST_SOURCE_placed);; \
	    $(CHECKS)/final/*) source=$(NETLIST_SOURCE_final);; *) exit 0;; esac; \
	  [ -s "$$source" ] || { echo "$@: FAIL, cannot run: $$source is missing"; exit 1; }; \
	  if [ ! "$$netlist" -nt "$$source" ] || [ "$$(cat $$netlist.source 2>/dev/null)" != "$$source" ]; then \
	    mkdir -p $$(dirname $$netlist) && echo "$@: writing $$netlist from $$source" && \
	    $(call write_flat_netlist,$$source,$$netlist) || { echo "$@: FAIL, see $$netlist.log"; rm -f $$netlist; exit 1; }; \
	    echo "$$source" > $$netlist.source; \
	  fi
endef

# Cell models of every threshold voltage, from the platform's RVT models
$(CELL_MODELS): scripts/cell_models.py
	@$(PYTHON) scripts/cell_models.py $@

# Equivalence of the stage's netlist with the RTL
EQUIV_DIR = $(CHECKS)/equiv/$(STAGE)
equiv:
	$(call flat_netlist,$(EQUIV_NETLIST))
	$(call need,$(EQUIV_NETLIST) $(DESIGN_JSON))
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: writing the reference from $(DESIGN_JSON)"
	@$(call write_reference,$(EQUIV_DIR)/in,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/reference.log; echo "equiv: FAIL, the reference was not written"; exit 1; }
	@$(PYTHON) scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v --port scan_out
	@$(call write_equivalence_job,$(EQUIV_DIR))
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL"
	@work=$$(realpath $(EQUIV_DIR)); start=$$(date +%s); \
	  $(call run_equivalence,$$work) > $$work/run.log 2>&1; status=$$?; \
	  verdict=$$(grep -o 'Verdict: .*' $$work/run.log | tail -1 | cut -c1-400); \
	  echo "equiv: $$verdict"; \
	  if [ $$status -eq 0 ]; then \
	    echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    tail -5 $$work/run.log; \
	    echo "equiv: FAIL, exit $$status on $(EQUIV_NETLIST); see $$work/run.log"; exit 1; \
	  fi

# Scan shift through every chain of the stage's netlist
# From the final stage on, the hand-off describes the chains twice, as JSON and as a DEF. Both must
# describe the same chains, and the shift runs once from each, watching every described flop.
SCAN_DIR = $(CHECKS)/scan/$(STAGE)
SCAN_DESCRIPTIONS = $(SCAN_CHAINS) $(if $(filter final,$(STAGE)),$(SCAN_DEF))
check-scan: $(CELL_MODELS)
	$(call flat_netlist,$(CHECK_NETLIST))
	$(call need,$(CHECK_NETLIST) $(SCAN_DESCRIPTIONS))
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@failed=""; \
	if [ -n "$(filter %.def,$(SCAN_DESCRIPTIONS))" ]; then \
	  $(PYTHON) scripts/compare_scan.py $(SCAN_CHAINS) $(SCAN_DEF) > $(SCAN_DIR)/compare.log 2>&1 || failed="$$failed compare"; \
	  grep -v "^compare_scan: chain [0-9]*, .*the same in both" $(SCAN_DIR)/compare.log; \
	fi; \
	for description in $(SCAN_DESCRIPTIONS); do \
	  form=$${description##*.}; run=$(SCAN_DIR)/$$form; mkdir -p $$run; \
	  printf '%s\n' tests/scan/scan_shift_tb.sv $(CHECK_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) > $$run/files.f; \
	  plusargs=$$($(PYTHON) scripts/scan_plusargs.py $$description --observe $$run/scan_observe.svh) \
	    || { failed="$$failed $$form"; continue; }; \
	  echo "check-scan: shifting through the chains of $(CHECK_NETLIST) as $$description describes them"; \
	  $(SIMULATE) -nospecify +incdir+$$run -f $$run/files.f --top scan_shift_tb $$plusargs > $$run/simulation.log 2>&1; \
	  status=$$?; grep -E "^scan: chain|^scan: .*(of|ERROR)|^ERROR" $$run/simulation.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^scan: 9 of 9 chains shift" $$run/simulation.log; then \
	    tail -3 $$run/simulation.log; failed="$$failed $$form"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "check-scan: PASS, 9 of 9 chains shift through the flops, lengths and inversions the descriptions give ($(patsubst .%,%,$(suffix $(SCAN_DESCRIPTIONS))))"; \
	else \
	  echo "check-scan: FAIL in$$failed, see $(SCAN_DIR)"; exit 1; \
	fi

# Four-state reset of the RTL and of the stage's netlist
RESET_DIR = $(CHECKS)/reset
define reset_run
	@rm -rf $(RESET_DIR)/$(1) && mkdir -p $(RESET_DIR)/$(1)
	@$(PYTHON) scripts/gated_flops.py $(2) $(RESET_DIR)/$(1)/gated_flops.svh $(3) | tail -1
	@printf '%s\n' tests/reset/reset_tb.sv $(4) $(CELL_MODELS) $(SRAM_MODEL) > $(RESET_DIR)/$(1)/files.f
	@echo "check-reset: simulating $(1) from an unknown state"
	@$(SIMULATE) -nospecify +incdir+$(RESET_DIR)/$(1) -f $(RESET_DIR)/$(1)/files.f --top reset_tb \
	  > $(RESET_DIR)/$(1)/simulation.log 2>&1; echo $$? > $(RESET_DIR)/$(1)/status
	@grep -E "^reset: .*(unknown:|bits unknown$$|known in|every|passes)|^ERROR" $(RESET_DIR)/$(1)/simulation.log \
	  || { tail -5 $(RESET_DIR)/$(1)/simulation.log; echo "check-reset: the $(1) run stopped before its checks"; }
endef

check-reset: $(CELL_MODELS)
	$(call flat_netlist,$(RESET_NETLIST))
	$(call need,$(SYNTH_NETLIST) $(RESET_NETLIST))
	$(call reset_run,rtl,$(SYNTH_NETLIST),--rtl,$(filter-out +incdir+%,$(RTL_FILES)) $(filter +incdir+%,$(RTL_FILES)))
	$(if $(RESET_NETLIST),$(call reset_run,netlist,$(RESET_NETLIST),,$(RESET_NETLIST)))
	@failed=""; for run in rtl $(if $(RESET_NETLIST),netlist); do \
	  grep -q "^reset: every control output" $(RESET_DIR)/$$run/simulation.log && [ "$$(cat $(RESET_DIR)/$$run/status)" = 0 ] \
	    || failed="$$failed $$run"; \
	  echo "check-reset: $$run:$$(grep -E '^reset: after the release, [0-9]+ flops' $(RESET_DIR)/$$run/simulation.log | cut -d, -f2- || echo ' no result')"; \
	done; \
	if [ -z "$$failed" ]; then echo "check-reset: PASS, control outputs and gated flops known after reset"; \
	else echo "check-reset: FAIL in$$failed; see $(RESET_DIR)/*/simulation.log"; exit 1; fi

# The reset check on planted faults
include tests/reset/reset.mk

# Clock gating against release 2.0's load conditions
include tests/gating/gating.mk

# Threshold voltage mix
SLVT_DESIGN ?= $(if $(filter synth,$(STAGE)),$(SYNTH_NETLIST),$(CHECK_DEF))
check-slvt:
	$(call need,$(SLVT_DESIGN))
	@$(PYTHON) scripts/vt_mix.py $(SLVT_DESIGN) --limit $(SLVT_LIMIT_PCT)

# Placed utilization and outline
check-utilization:
	$(call need,$(CHECK_DEF) $(FLOORPLAN_RECORD))
	@$(PYTHON) scripts/check_utilization.py --def $(CHECK_DEF) --settings flow/settings.tcl --record $(FLOORPLAN_RECORD)

# Clock latency, skew and tree slew of the routed layout, each mode at SS and FF
# A corner takes the SPEF named after it, or the only SPEF there is, or else placement estimates.
CLOCK_MODES := func shift
CLOCK_CORNERS := ss ff
CLOCK_DIR = $(CHECKS)/clocks
check-clocks:
	$(call need,$(CHECK_DEF) $(addprefix constraints/,$(addsuffix .sdc,$(CLOCK_MODES))))
	@rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	@echo "check-clocks: timing the trees of $(CHECK_DEF) in $(CLOCK_MODES) at $(CLOCK_CORNERS)"
	@for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do echo "$$mode $$corner"; done; done | \
	  xargs -P 3 -L 1 sh -c 'spef=$(if $(filter 1,$(words $(FINAL_SPEF))),$(FINAL_SPEF)); \
	    for file in $(FINAL_SPEF); do case $$file in *[._]$$1[._]*) spef=$$file;; esac; done; \
	    CHECK_DEF=$(CHECK_DEF) CHECK_MODE=$$0 CHECK_CORNER=$$1 CHECK_SPEF=$$spef CHECK_REPORT=$(CLOCK_DIR)/$$0.$$1.txt \
	    openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > $(CLOCK_DIR)/$$0.$$1.log 2>&1 \
	    || echo "check-clocks: $$0 at $$1 did not finish, see $(CLOCK_DIR)/$$0.$$1.log"'
	@$(PYTHON) scripts/clock_summary.py $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode).$(corner).txt))

# M7 stripes of the routed layout and of the abstract
check-m7:
	$(call need,$(FINAL_DEF))
	@$(PYTHON) scripts/check_m7.py --def $(FINAL_DEF) --settings flow/settings.tcl $(if $(ABSTRACT_LEF),--abstract $(ABSTRACT_LEF))

# Spare cells of the routed layout against the committed spare map
# Every logic cell must stand within 20 um of a group's middle.
SPARE_MAP ?= views/squaring_engine.spares.csv
SPARE_REACH_UM := 20
check-spares:
	$(call need,$(FINAL_DEF) $(SPARE_MAP))
	@$(PYTHON) scripts/check_spares.py --def $(FINAL_DEF) --map $(SPARE_MAP) --reach $(SPARE_REACH_UM)

# Next states of the retimed registers
# Registers are paired by group, as synthesis names them. RETIMED_PAIR=bits pairs a one-bit array by bit
# position instead, as the rtl check does, and must fail.
RETIMED_NETLIST ?= $(FINAL_NETLIST)
RETIMED_PAIR ?= group
prove-retimed:
	$(call need,$(RETIMED_NETLIST) $(DESIGN_JSON))
	@$(PYTHON) tests/retimed/prove_retimed.py --netlist $(RETIMED_NETLIST) --design $(DESIGN_JSON) \
	  --pair $(RETIMED_PAIR) --work $(CHECKS)/retimed --jobs 4

# Every check that applies to the stage reached
checks:
	@passed=0; failed=0; failures=""; \
	for check in $(STAGE_CHECKS_$(STAGE)); do \
	  echo "== $$check ($(STAGE))"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/checks.mk $$check STAGE=$(STAGE); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "checks: $(STAGE) stage$${failures:+, failed:$$failures}"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

endif
