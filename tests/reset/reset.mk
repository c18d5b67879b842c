# Planted clock faults of the reset check

RESET_FAULT_DIR = $(CHECKS)/reset_fault
RESET_FAULTS := untraced-clock closed-gate closed-apb-gate

.PHONY: check-reset-fault

# check-reset on copies of the stage's netlist, one planted fault each
# The target passes only when check-reset fails and names the faulted cell. In the first copy the
# first flop behind the first gate is clocked through an AND2 of its own clock. The flop still sees
# every edge, but the tracer does not follow an AND2. In the second copy the enable of the first gate
# is tied low, so the gate passes no edge during reset. In the third the first ungated APB flop is
# clocked through a new gate whose enable is tied low, so it passes no apb_clk edge during the APB reset.
check-reset-fault: $(CELL_MODELS)
	$(call flat_netlist,$(RESET_NETLIST))
	$(call need,$(SYNTH_NETLIST) $(RESET_NETLIST))
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	@failed=""; \
	for fault in $(RESET_FAULTS); do \
	  run=$(RESET_FAULT_DIR)/$$fault; mkdir -p $$run; \
	  target=$$($(PYTHON) tests/reset/plant_fault.py $$fault $(RESET_NETLIST) $$run/squaring_engine.v) \
	    || { echo "check-reset-fault: FAIL, $$fault could not be planted"; failed="$$failed $$fault"; continue; }; \
	  echo "check-reset-fault: $$fault planted at $$target in $$run/squaring_engine.v"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset \
	    RESET_NETLIST=$$run/squaring_engine.v RESET_DIR=$$run > $$run/check.log 2>&1; status=$$?; \
	  case $$fault in \
	    untraced-clock) marker="^reset: clock source unknown: |^gated_flops: FAIL"; ;; \
	    closed-gate) marker=" passes 0 of [1-9][0-9]* "; ;; \
	    closed-apb-gate) marker=" on apb_clk passes 0 of [1-9][0-9]* apb_clk cycles"; ;; \
	  esac; \
	  grep -F "$$target" $$run/check.log | grep -E "$$marker" | head -5; \
	  if [ $$status -ne 0 ] && grep -q "^check-reset: FAIL" $$run/check.log \
	    && grep -F "$$target" $$run/check.log | grep -qE "$$marker"; then \
	    echo "check-reset-fault: $$fault caught, check-reset fails naming $$target"; \
	  else \
	    echo "check-reset-fault: $$fault missed, check-reset exit $$status; see $$run/check.log"; failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then echo "check-reset-fault: PASS, check-reset fails on each planted fault by name"; \
	else echo "check-reset-fault: FAIL in$$failed"; exit 1; fi
