# Clock gating against release 2.0

PYTHON ?= python3
DESIGN_JSON ?= design.json
GATING_RELEASE := 4092b3f
GATING_REFERENCE := tests/gating/reference
GATING_MENDS := tests/gating/reference_mends.patch
GATING_WORK ?= build/checks/gating

# Planted fault: the error counter's gate loses its error term, so the counter misses the count of
# an error result, which only a malformed input form makes
GATING_FAULT_ROOT ?= .
GATING_FAULT_FILE := rtl/sequencer_config.sv
GATING_FAULT_GATE := u_errors_gate
GATING_FAULT_TERM := error_event
GATING_FAULT_REGISTER := u_sequencer.u_config.errors

.PHONY: check-gating check-gating-fault gating-reference

check-gating:
	@$(PYTHON) tests/gating/check_gating.py --design $(DESIGN_JSON) --reference $(GATING_REFERENCE) \
	  --work $(GATING_WORK)/rtl

# Run the check on a copy of the RTL with the fault planted, where it must fail on the register
check-gating-fault:
	@mkdir -p $(GATING_WORK)/fault
	@$(PYTHON) tests/gating/plant_fault.py --root $(GATING_FAULT_ROOT) --design $(DESIGN_JSON) \
	  --out $(GATING_WORK)/fault/source --file $(GATING_FAULT_FILE) --gate $(GATING_FAULT_GATE) --drop $(GATING_FAULT_TERM)
	@$(PYTHON) tests/gating/check_gating.py --design $(GATING_WORK)/fault/source/design.json \
	  --reference $(GATING_REFERENCE) --work $(GATING_WORK)/fault/work | tee $(GATING_WORK)/fault/check.log; \
	verdict=$$(tail -1 $(GATING_WORK)/fault/check.log); \
	case "$$verdict" in \
	  "check-gating: FAIL, "*"comparisons not proven"*"$(GATING_FAULT_REGISTER)"*) \
	    echo "check-gating-fault: PASS, the check fails on the planted fault and names $(GATING_FAULT_REGISTER)";; \
	  *) echo "check-gating-fault: FAIL, the check did not fail on $(GATING_FAULT_REGISTER) with the fault planted"; exit 1;; \
	esac

# Write the release's RTL files into the reference folder, with their order in files.txt, and apply the
# functional mends made since the release
gating-reference:
	@mkdir -p $(GATING_REFERENCE) && rm -f $(GATING_REFERENCE)/*.sv
	@git show $(GATING_RELEASE):design.json | $(PYTHON) -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' \
	  > $(GATING_REFERENCE)/files.txt.new
	@for file in $$(cat $(GATING_REFERENCE)/files.txt.new); do \
	  git show $(GATING_RELEASE):$$file > $(GATING_REFERENCE)/$$(basename $$file) || exit 1; \
	done
	@sed 's|.*/||' $(GATING_REFERENCE)/files.txt.new > $(GATING_REFERENCE)/files.txt && rm $(GATING_REFERENCE)/files.txt.new
	@echo "gating-reference: $$(wc -l < $(GATING_REFERENCE)/files.txt) files of $(GATING_RELEASE) in $(GATING_REFERENCE)"
	@log=$$(patch --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(GATING_REFERENCE) -p1 \
	  < $(GATING_MENDS) 2>&1) || { echo "$$log"; echo "gating-reference: FAIL, $(GATING_MENDS) does not apply"; exit 1; }; \
	echo "$$log" | sed 's/^/gating-reference: /'
