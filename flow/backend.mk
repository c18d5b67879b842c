# Back end: clock tree, routing, final database, GDS, hand-off views and ECO

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BLOCK = squaring_engine
FINAL = $(FLOW)/final/$(BLOCK)
VIEWS = $(FLOW)/views/$(BLOCK)
ECO = $(FLOW)/eco/$(BLOCK)
BACKEND_FILES = flow/backend.tcl $(STAGE_FILES)
SIGNOFF_PARASITICS = $(wildcard build/signoff/$(BLOCK)/report.json build/signoff/$(BLOCK)/parasitics/*.spef)

.PHONY: cts route final gds views handoff-views eco layout-picture unit-picture placed-units column-congestion bus-lengths paths power-groups gate-spread

# Content hashes
$(FLOW)/hash/cts.sha: $(FLOW)/hash/repair.sha flow/cts.tcl constraints/func.sdc $(BACKEND_FILES)
$(FLOW)/hash/shift_hold.sha: $(FLOW)/hash/cts.sha flow/shift_hold.tcl constraints/shift.sdc $(BACKEND_FILES)
$(FLOW)/hash/global_route.sha: $(FLOW)/hash/shift_hold.sha flow/global_route.tcl constraints/func.sdc $(BACKEND_FILES)
$(FLOW)/hash/detail_route.sha: $(FLOW)/hash/global_route.sha flow/detail_route.tcl constraints/func.sdc $(BACKEND_FILES)
$(FLOW)/hash/finish.sha: $(FLOW)/hash/detail_route.sha flow/finish.tcl constraints/func.sdc $(BACKEND_FILES)
$(FLOW)/hash/gds.sha: $(FLOW)/hash/finish.sha flow/gds.py
$(FLOW)/hash/views.sha: private HASH_WORDS = $(VIEWS_SOURCE)
$(FLOW)/hash/views.sha: $(FLOW)/hash/finish.sha flow/views.tcl constraints/func.sdc constraints/shift.sdc $(BACKEND_FILES)
$(FLOW)/hash/eco.sha: $(FLOW)/hash/finish.sha flow/eco.tcl constraints/func.sdc $(BACKEND_FILES) $(SIGNOFF_PARASITICS)
$(FLOW)/hash/eco_gds.sha: $(FLOW)/hash/eco.sha flow/gds.py

# Clock tree, with timing repair after it, then hold repair in shift mode
cts: $(FLOW)/8_shift.odb

$(FLOW)/8_cts.odb: $(FLOW)/hash/cts.sha | $(FLOW)/placed.def
	$(call layout,cts)
	@cat $(FLOW)/8_cts.summary.txt

$(FLOW)/8_shift.odb: $(FLOW)/hash/shift_hold.sha | $(FLOW)/8_cts.odb
	$(call layout,shift_hold)
	@cat $(FLOW)/8_shift.summary.txt

# Global and detailed route
route: $(FLOW)/10_detail_route.odb

$(FLOW)/9_global_route.odb: $(FLOW)/hash/global_route.sha | $(FLOW)/8_shift.odb
	$(call layout,global_route)
	@cat $(FLOW)/9_global_route.summary.txt

$(FLOW)/10_detail_route.odb: $(FLOW)/hash/detail_route.sha | $(FLOW)/9_global_route.odb
	$(call layout,detail_route)
	@cat $(FLOW)/10_detail_route.summary.txt

# Fill, checks, and the final database, DEF and netlist
final: $(FINAL).def

$(FINAL).def: $(FLOW)/hash/finish.sha | $(FLOW)/10_detail_route.odb
	$(call layout,finish)
	@cat $(FLOW)/11_finish.summary.txt

# GDS, streamed from a DEF with the cells' own layouts
GDS_INPUTS = --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  --cells $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  --black-box fakeram_256x64

gds: $(FINAL).gds

$(FINAL).gds: $(FLOW)/hash/gds.sha | $(FINAL).def
	$(PYTHON) flow/gds.py --def $(FINAL).def $(GDS_INPUTS) --out $@

# Hand-off views, one session each
# Every committed view names the last commit of the design inputs, so that a rebuild from the same
# inputs writes the same files; a change to the inputs renews the views.
VIEW_INPUTS = rtl constraints flow tools design.json
VIEWS_SOURCE = commit $(or $(shell git log -1 --format=%h -- $(VIEW_INPUTS) 2>/dev/null),unknown)$(if \
  $(shell git status --porcelain -- $(VIEW_INPUTS) 2>/dev/null), with uncommitted changes)
view_period_func = $(PERIOD_850MHZ)
view_period_func_1ghz = $(PERIOD_1GHZ)
view_period_func_1100mhz = $(PERIOD_1100MHZ)
view = VIEW=$(1) $(if $(view_period_$(1)),CORE_PERIOD_PS=$(view_period_$(1))) VIEWS_SOURCE="$(VIEWS_SOURCE)" \
  FLOW_DIR=$(FLOW) $(LAYOUT) -log $(FLOW)/logs/views_$(1).log flow/views.tcl

VIEW_CORNERS = ss tt ff
COMMITTED_VIEWS = $(VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS).$(corner).lib) $(VIEWS).func.sdc $(VIEWS).func_1ghz.sdc $(VIEWS).func_1100mhz.sdc $(VIEWS).shift.sdc \
  $(VIEWS).scan_chains.json $(VIEWS).scan.def $(VIEWS).spares.csv $(VIEWS).summary.txt
LARGE_VIEWS = $(FINAL).gds $(FINAL).def $(VIEWS).v $(VIEWS).supplies.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS).$(corner).spef)

views: $(COMMITTED_VIEWS) $(FINAL).gds
	@for file in $(COMMITTED_VIEWS) $(LARGE_VIEWS); do \
	  [ -s $$file ] || { echo "views: FAIL, $$file is missing or empty"; exit 1; }; \
	done
	@cd $(FLOW) && sha256sum $(patsubst $(FLOW)/%,%,$(LARGE_VIEWS)) > views/checksums.txt
	@echo "views: $(words $(COMMITTED_VIEWS) $(LARGE_VIEWS)) views written, SHA-256 of the large ones in $(FLOW)/views/checksums.txt"

$(VIEWS).lef: $(FLOW)/hash/views.sha | $(FINAL).def
	$(call view,abstract)

$(VIEWS).scan_chains.json $(VIEWS).scan.def $(VIEWS).spares.csv: $(VIEWS).lef

$(VIEWS).%.sdc: $(FLOW)/hash/views.sha | $(FINAL).def
	$(call view,$*)

$(VIEWS).%.lib: $(FLOW)/hash/views.sha | $(FINAL).def
	$(call view,$*)

# Summary of the figures that the integration notes quote
$(VIEWS).summary.txt: $(VIEWS).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS).$(corner).lib)
	cat $(VIEWS).layout.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS).$(corner).clocks.txt) > $@

# Copy the small views into the repository, refusing views built from uncommitted inputs
handoff-views: views
	@mkdir -p views
	@for file in $(COMMITTED_VIEWS); do \
	  head -2 $$file | grep -q "Written by flow/views.tcl" || { echo "handoff-views: FAIL, $$file has no header"; exit 1; }; \
	  ! head -2 $$file | grep -q "uncommitted" || { echo "handoff-views: FAIL, $$file was built from uncommitted inputs"; exit 1; }; \
	  cp $$file views/; \
	done
	@echo "handoff-views: $(words $(COMMITTED_VIEWS)) views copied to views/ ($(VIEWS_SOURCE))"

# Timing ECO on the final database, on sign-off's parasitics when they are there
eco: $(ECO).gds

$(ECO).def: $(FLOW)/hash/eco.sha | $(FINAL).def
	$(call layout,eco)
	@cat $(FLOW)/eco/summary.txt

$(ECO).gds: $(FLOW)/hash/eco_gds.sha | $(ECO).def
	$(PYTHON) flow/gds.py --def $(ECO).def $(GDS_INPUTS) --out $@

# Routed layout picture
layout-picture: $(FLOW)/layout.png

$(FLOW)/layout.png: $(FINAL).def flow/route_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW) PICTURE_DEF=$(FINAL).def PICTURE=$@ \
	  openroad -no_init -no_splash -exit flow/route_picture.tcl > $(FLOW)/logs/layout_picture.log 2>&1

# Placement picture by RTL unit, with the unit slacks of a sign-off run on the final DEF when there is one
UNIT_TIMING = $(SIGNOFF_OUT)/timing

unit-picture: $(FLOW)/units.png

# The same picture of the placed design, with the route's demand over the bank columns
placed-units: $(FLOW)/placed_units.png

$(FLOW)/placed_units.png: $(FLOW)/placed.def flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py --def $(FLOW)/placed.def --netlist $(FLOW)/placed.v \
	  --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --table $(FLOW)/placed_units.txt --image $@

column-congestion: $(FLOW)/9_global_route.odb
	$(PYTHON) scripts/column_congestion.py --def $(FLOW)/9_global_route.def --guide $(FLOW)/9_global_route.guide

$(FLOW)/units.png: $(FINAL).def flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py --def $(FINAL).def --netlist $(FINAL).v \
	  --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  $(if $(wildcard $(UNIT_TIMING)/func/SS/sta.tsv),--timing $(UNIT_TIMING)) --table $(FLOW)/units.txt --image $@

# Routed read buses of the SRAMs
bus-lengths:
	$(PYTHON) scripts/bus_lengths.py --def $(FINAL).def

# Worst path of each class on sign-off's layout and parasitics, setup at SS and hold at FF, one session each
# GRADE names the sign-off run whose layout and parasitics are read and the core period that the paths are timed at.
# The sessions run in OpenROAD, whose timer sign-off uses. The layout tool's timer takes the inputs of a gate that
# share one net as switching together, which cost such paths up to 11 ps, and it moved the port budgets' reference.
GRADE ?= 1ghz
grade_config_850mhz = $(BLOCK)
grade_config_1ghz = $(BLOCK)_1ghz
grade_config_1100mhz = $(BLOCK)_1100mhz
grade_period_850mhz = $(PERIOD_850MHZ)
grade_period_1ghz = $(PERIOD_1GHZ)
grade_period_1100mhz = $(PERIOD_1100MHZ)
SIGNOFF_OUT ?= build/signoff/$(grade_config_$(GRADE))
SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics
SIGNOFF_LAYOUT = $(SIGNOFF_OUT)/layout/final.odb
PATHS_DIR = $(FLOW)/paths/$(GRADE)

paths: $(FINAL).def
	@[ -n "$(grade_period_$(GRADE))" ] || { echo "paths: FAIL, unknown grade $(GRADE)"; exit 1; }
	@for file in $(SIGNOFF_LAYOUT) $(SIGNOFF_SPEF)/SS.spef $(SIGNOFF_SPEF)/FF.spef; do \
	  [ -s $$file ] || { echo "paths: FAIL, cannot run: $$file is missing; run the sign-off first"; exit 1; }; done
	@echo "paths: grade $(GRADE), core period $(grade_period_$(GRADE)) ps, layout and parasitics of $(SIGNOFF_OUT)"
	@mkdir -p $(FLOW)/logs
	@printf '%s\n' "func ss SS" "func ff FF" "shift ss SS" "shift ff FF" | xargs -P 4 -L 1 sh -c 'echo "paths: $$0 at $$1"; \
	  SPEF=$(SIGNOFF_SPEF)/$$2.spef SIGNOFF_LAYOUT=$(SIGNOFF_LAYOUT) CORNER=$$1 MODE=$$0 FLOW_DIR=$(FLOW) PATHS_DIR=$(PATHS_DIR) \
	  CORE_PERIOD_PS=$(grade_period_$(GRADE)) openroad -no_init -no_splash -threads 1 -exit flow/path_classes.tcl \
	  > $(FLOW)/logs/paths_$(GRADE)_$$0_$$1.log 2>&1 \
	  || { echo "paths: FAIL, $$0 at $$1: $$(tail -1 $(FLOW)/logs/paths_$(GRADE)_$$0_$$1.log)"; exit 1; }'
	@cat $(PATHS_DIR)/func.ss.txt $(PATHS_DIR)/func.ff.txt $(PATHS_DIR)/shift.ss.txt $(PATHS_DIR)/shift.ff.txt

# Power of the signed-off layout by unit and register group, with the RTL of REVISION
power-groups:
	$(PYTHON) scripts/power_groups.py --revision $(or $(REVISION),HEAD) --signoff build/signoff --work $(or $(WORK),build/power_groups)

# Register-group clock gates of the routed layout, with the span of the registers that each one clocks
gate-spread: $(FINAL).def
	$(PYTHON) scripts/gate_spread.py --def $(FINAL).def --netlist $(FINAL).v
