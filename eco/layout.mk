# Counters ECO on the base's routed database: layout, GDS and hand-off views

ECO1 := $(FLOW)/eco1
ECO1_FINAL := $(ECO1)/final/$(BLOCK)
ECO1_VIEWS := $(ECO1)/views/$(BLOCK)
ECO1_SCRIPTS := eco/counters.tcl eco/route.tcl eco/splice.py eco/finish.tcl eco/timing.tcl

.PHONY: eco1 eco1-gds eco1-views eco1-handoff-views eco1-paths eco1-synth eco1-checks eco1-layers eco1-picture

# Content hashes
$(FLOW)/hash/eco1.sha: $(FLOW)/hash/finish.sha $(ECO1_SCRIPTS) constraints/func.sdc $(BACKEND_FILES)
$(FLOW)/hash/eco1_gds.sha: $(FLOW)/hash/eco1.sha flow/gds.py

# Take the spares and move the pins, route the changed nets alone, splice them in, then time it
eco1: $(ECO1_FINAL).def

$(ECO1_FINAL).def: $(FLOW)/hash/eco1.sha | $(FINAL).def
	@rm -rf $(ECO1) && mkdir -p $(ECO1)/final
	ECO_DIR=$(ECO1) FLOW_DIR=$(FLOW) $(LAYOUT) -log $(ECO1)/counters.log eco/counters.tcl > /dev/null
	ECO_DIR=$(ECO1) FLOW_DIR=$(FLOW) $(LAYOUT) -log $(ECO1)/route.log eco/route.tcl > /dev/null
	$(PYTHON) eco/splice.py --edited $(ECO1)/edited.def --scratch $(ECO1)/scratch.def --nets $(ECO1)/nets.txt --out $(ECO1)/spliced.def
	ECO_DIR=$(ECO1) FLOW_DIR=$(FLOW) $(LAYOUT) -log $(ECO1)/finish.log eco/finish.tcl > /dev/null
	cp $(FLOW)/scan_chains.json $(ECO1)/scan_chains.json
	FLOW_DIR=$(ECO1) $(LAYOUT) -log $(ECO1)/timing.log eco/timing.tcl > /dev/null
	@grep "^eco" $(ECO1)/counters.log $(ECO1)/route.log | cut -d: -f2-
	@cat $(ECO1)/finish.summary.txt

eco1-gds: $(ECO1_FINAL).gds

$(ECO1_FINAL).gds: $(FLOW)/hash/eco1_gds.sha | $(ECO1_FINAL).def
	$(PYTHON) flow/gds.py --def $(ECO1_FINAL).def $(GDS_INPUTS) --out $@

# Hand-off views of the ECO's layout, one session each, named after the last commit of its inputs
# The ECO's inputs are its layout scripts and its RTL patch. Its list of changes is written from them.
ECO1_VIEW_INPUTS = $(VIEW_INPUTS) $(ECO1_SCRIPTS) eco/counters.patch design_eco1.json design_eco1_1ghz.json
ECO1_VIEWS_SOURCE = commit $(or $(shell git log -1 --format=%h -- $(ECO1_VIEW_INPUTS) 2>/dev/null),unknown)$(if \
  $(shell git status --porcelain -- $(ECO1_VIEW_INPUTS) 2>/dev/null), with uncommitted changes)
eco1_view = VIEW=$(1) $(if $(view_period_$(1)),CORE_PERIOD_PS=$(view_period_$(1))) VIEWS_SOURCE="$(ECO1_VIEWS_SOURCE)" \
  FLOW_DIR=$(ECO1) $(LAYOUT) -log $(ECO1)/logs/views_$(1).log flow/views.tcl > /dev/null
ECO1_COMMITTED_VIEWS = $(patsubst $(VIEWS).%,$(ECO1_VIEWS).%,$(COMMITTED_VIEWS))
ECO1_LARGE_VIEWS = $(patsubst $(FLOW)/%,$(ECO1)/%,$(LARGE_VIEWS))

$(FLOW)/hash/eco1_views.sha: private HASH_WORDS = $(ECO1_VIEWS_SOURCE)
$(FLOW)/hash/eco1_views.sha: $(FLOW)/hash/eco1.sha flow/views.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_FILES)

eco1-views: $(ECO1_COMMITTED_VIEWS) $(ECO1_FINAL).gds
	@for file in $(ECO1_COMMITTED_VIEWS) $(ECO1_LARGE_VIEWS); do \
	  [ -s $$file ] || { echo "eco1-views: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@cd $(ECO1) && sha256sum $(patsubst $(ECO1)/%,%,$(ECO1_LARGE_VIEWS)) > views/checksums.txt
	@echo "eco1-views: $(words $(ECO1_COMMITTED_VIEWS) $(ECO1_LARGE_VIEWS)) views written, SHA-256 of the large ones in $(ECO1)/views/checksums.txt"

$(ECO1_VIEWS).lef: $(FLOW)/hash/eco1_views.sha | $(ECO1_FINAL).def
	@mkdir -p $(ECO1)/logs
	$(call eco1_view,abstract)

$(ECO1_VIEWS).scan_chains.json $(ECO1_VIEWS).scan.def $(ECO1_VIEWS).spares.csv: $(ECO1_VIEWS).lef

$(ECO1_VIEWS).%.sdc: $(FLOW)/hash/eco1_views.sha | $(ECO1_FINAL).def
	@mkdir -p $(ECO1)/logs
	$(call eco1_view,$*)

$(ECO1_VIEWS).%.lib: $(FLOW)/hash/eco1_views.sha | $(ECO1_FINAL).def
	@mkdir -p $(ECO1)/logs
	$(call eco1_view,$*)

$(ECO1_VIEWS).summary.txt: $(ECO1_VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS).$(corner).lib)
	cat $(ECO1_VIEWS).layout.txt $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS).$(corner).clocks.txt) > $@

# Copy the small views of the ECO into views/eco1, refusing views built from uncommitted inputs
eco1-handoff-views: eco1-views
	@mkdir -p views/eco1
	@for file in $(ECO1_COMMITTED_VIEWS); do \
	  head -2 $$file | grep -q "Written by flow/views.tcl" || { echo "eco1-handoff-views: FAIL, $$file has no header"; exit 1; }; \
	  ! head -2 $$file | grep -q "uncommitted" || { echo "eco1-handoff-views: FAIL, $$file was built from uncommitted inputs"; exit 1; }; \
	  cp $$file views/eco1/; \
	done
	@echo "eco1-handoff-views: $(words $(ECO1_COMMITTED_VIEWS)) views copied to views/eco1/ ($(ECO1_VIEWS_SOURCE))"

# Worst path of each class on the ECO's sign-off parasitics, with the flags' own classes
# ECO1_GRADE names the sign-off run whose parasitics are read and the core period of the paths.
ECO1_GRADE ?= 1ghz
eco1_config_850mhz = $(BLOCK)_eco1
eco1_config_1ghz = $(BLOCK)_eco1_1ghz
ECO1_SIGNOFF_OUT ?= build/signoff/$(eco1_config_$(ECO1_GRADE))
ECO1_PATHS_DIR = $(ECO1)/paths/$(ECO1_GRADE)
ECO1_FLAGS = $(shell grep -o "spare_c[0-9]*_r[0-9]*_sdfhx1_[0-9]" $(ECO1)/changes.txt 2>/dev/null | sort -u)
eco1_path_class = SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/$(3).spef CORNER=$(2) MODE=$(1) FLOW_DIR=$(ECO1) PATHS_DIR=$(ECO1_PATHS_DIR) \
  ECO_FLAGS="$(ECO1_FLAGS)" CORE_PERIOD_PS=$(grade_period_$(ECO1_GRADE)) \
  $(LAYOUT) -log $(ECO1)/logs/paths_$(ECO1_GRADE)_$(1)_$(2).log flow/path_classes.tcl > /dev/null

eco1-paths: $(ECO1_FINAL).def
	@[ -n "$(grade_period_$(ECO1_GRADE))" ] || { echo "eco1-paths: FAIL, unknown grade $(ECO1_GRADE)"; exit 1; }
	@[ -n "$(ECO1_FLAGS)" ] || { echo "eco1-paths: FAIL, cannot run: no flag in $(ECO1)/changes.txt"; exit 1; }
	@for file in $(ECO1_SIGNOFF_OUT)/parasitics/SS.spef $(ECO1_SIGNOFF_OUT)/parasitics/FF.spef; do \
	  [ -s $$file ] || { echo "eco1-paths: FAIL, cannot run: $$file is missing; run the sign-off first"; exit 1; }; done
	@mkdir -p $(ECO1)/logs
	@echo "eco1-paths: grade $(ECO1_GRADE), core period $(grade_period_$(ECO1_GRADE)) ps, flags $(ECO1_FLAGS), parasitics of $(ECO1_SIGNOFF_OUT)"
	$(call eco1_path_class,func,ss,SS)
	$(call eco1_path_class,func,ff,FF)
	$(call eco1_path_class,shift,ss,SS)
	$(call eco1_path_class,shift,ff,FF)
	@cat $(ECO1_PATHS_DIR)/func.ss.txt $(ECO1_PATHS_DIR)/func.ff.txt $(ECO1_PATHS_DIR)/shift.ss.txt $(ECO1_PATHS_DIR)/shift.ff.txt
	@cat $(ECO1_PATHS_DIR)/func.ss.flags.txt $(ECO1_PATHS_DIR)/func.ff.flags.txt

# Synthesis of the patched RTL, the reference netlist of the ECO's equivalence check
# It runs at the layout's period, as the base's synthesis does.
ECO1_SYNTH := build/eco1/synth
ECO1_RTL_FILES = $(shell $(PYTHON) -c 'import json; design = json.load(open("design_eco1.json")); print(" ".join(design["files"] + ["+incdir+" + path for path in design["inc"] or []]))')

$(FLOW)/hash/eco1_synth.sha: HASH_WORDS = $(ECO1_RTL_FILES) core period $(CORE_PERIOD_PS)
$(FLOW)/hash/eco1_synth.sha: build/eco1/hash/source.sha design_eco1.json tools/synth.tcl tools/tools.mk constraints/func.sdc flow/settings.tcl

eco1-synth: $(ECO1_SYNTH)/squaring_engine.v

$(ECO1_SYNTH)/squaring_engine.v: $(FLOW)/hash/eco1_synth.sha | build/eco1/src/patched
	@mkdir -p $(@D)
	$(call synthesize,$(@D),constraints/func.sdc,$(ECO1_RTL_FILES)) > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	@cat $(@D)/report.txt

# Own checks of the ECO's layout, against the patched RTL
ECO1_CHECK_VARS = STAGE=final CHECKS=build/checks/eco1 DESIGN_JSON=design_eco1.json \
  SYNTH_NETLIST=$(ECO1_SYNTH)/squaring_engine.v EQUIV_HINTS=$(ECO1_SYNTH)/stages \
  FINAL_DEF=$(ECO1_FINAL).def FINAL_NETLIST=$(ECO1_FINAL).v ABSTRACT_LEF=$(ECO1_VIEWS).lef \
  FINAL_SPEF="$(wildcard $(ECO1)/views/$(BLOCK).*.spef)" \
  SCAN_CHAINS=$(ECO1_VIEWS).scan_chains.json SCAN_DEF=$(ECO1_VIEWS).scan.def

# The equivalence checker finds no relation for the two flags under their spare names, so it proves
# a copy of the netlist in which they carry the names of their RTL registers, as eco/changes.txt maps
# them. Under the spare names it had no answer after 1,983 s.
ECO1_NAMED_NETLIST := build/checks/eco1/named/squaring_engine.v

$(ECO1_NAMED_NETLIST): $(ECO1_FINAL).def eco/name_flags.py
	@mkdir -p $(@D)
	@echo "eco1-checks: writing $(@D)/flat.v from $(ECO1_FINAL).v"
	@$(call write_flat_netlist,$(ECO1_FINAL).v,$(@D)/flat.v) || { echo "eco1-checks: FAIL, see $(@D)/flat.v.log"; exit 1; }
	$(PYTHON) eco/name_flags.py --changes $(ECO1)/changes.txt --netlist $(@D)/flat.v --out $@

eco1-checks: $(ECO1_FINAL).def $(ECO1_NAMED_NETLIST)
	$(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS) EQUIV_NETLIST=$(ECO1_NAMED_NETLIST)

# Routed length of each changed net by layer, after the ECO and in the base
eco1-layers: $(ECO1_FINAL).def
	@echo "eco1-layers: after the ECO, $(ECO1_FINAL).def"
	@$(PYTHON) eco/net_layers.py --def $(ECO1_FINAL).def --nets $(ECO1)/nets.txt
	@echo "eco1-layers: the same nets in the base, $(FINAL).def"
	@grep -v "^eco_" $(ECO1)/nets.txt > $(ECO1)/base_nets.txt
	@$(PYTHON) eco/net_layers.py --def $(FINAL).def --nets $(ECO1)/base_nets.txt

# One own check of the ECO's layout, named by CHECK
eco1-checks-one:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tests/checks.mk $(CHECK) $(ECO1_CHECK_VARS)

# Routed picture of the ECO's layout
eco1-picture: $(ECO1)/layout.png

$(ECO1)/layout.png: $(ECO1_FINAL).def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW) PICTURE_DEF=$(ECO1_FINAL).def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/route_picture.tcl > $(ECO1)/layout_picture.log 2>&1
