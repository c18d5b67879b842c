# Tool commands

# One thread count for synthesis, every layout stage, the views and the ECO
# Placement and routing results depend on it, so a record is repeatable only at this count.
THREADS = 6

# Synthesis: gatesyn, by its Tcl script
SYNTHESIS = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
synthesize = $(SYNTHESIS) $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(3)

# Layout: laypnr, which takes OpenROAD's Tcl; one script a stage
LAYOUT = laypnr -threads $(THREADS) -no_init -no_splash -exit
layout = FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/logs/$(1).log flow/$(1).tcl
