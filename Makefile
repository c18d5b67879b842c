# Squaring engine build

include tools/tools.mk

DESIGN_JSON ?= design.json
FLOW := build/flow
PYTHON ?= python3

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place early check-floorplan picture FORCE

all: place

# Core period of a grade, in ps, from its sign-off configuration
grade_period = $(shell $(PYTHON) -c 'import tomllib; config = tomllib.load(open("$(1)", "rb")); print(*[mode["vars"]["CORE_PERIOD_PS"] for mode in config["mode"] if mode["name"] == "func"])')
PERIOD_850MHZ := $(call grade_period,signoff/squaring_engine.toml)
PERIOD_1GHZ := $(call grade_period,signoff/squaring_engine_1ghz.toml)
PERIOD_1100MHZ := $(call grade_period,signoff/squaring_engine_1100mhz.toml)

# One layout serves the three grades, so it is built at the shortest period. constraints/func.sdc reads it.
export CORE_PERIOD_PS := $(PERIOD_1100MHZ)

# Read the RTL file list from the design description
RTL_FILES = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print(" ".join(design["files"] + ["+incdir+" + path for path in design["inc"] or []]))')

# Content hashes
# A stage reruns only when the hash of its inputs changes. Each hash file is rewritten only when its
# content differs, so make sees a new date exactly when an input's content has changed.
# A floorplan trial (flow/trials) changes settings of the layout stages, not of synthesis.
export FLOORPLAN_TRIAL ?=
STAGE_FILES = flow/common.tcl flow/settings.tcl $(FLOORPLAN_TRIAL)
$(FLOW)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo $(HASH_WORDS); sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $*"; fi

$(FLOW)/hash/synth.sha: HASH_WORDS = $(RTL_FILES) core period $(CORE_PERIOD_PS)
$(FLOW)/hash/synth.sha: $(DESIGN_JSON) $(filter-out +incdir+%,$(RTL_FILES)) tools/synth.tcl tools/tools.mk constraints/func.sdc flow/settings.tcl
$(FLOW)/hash/floorplan.sha: $(FLOW)/hash/synth.sha flow/floorplan.tcl constraints/func.sdc $(STAGE_FILES)
$(FLOW)/hash/pins.sha: $(FLOW)/hash/floorplan.sha flow/pins.tcl $(STAGE_FILES)
$(FLOW)/hash/power.sha: $(FLOW)/hash/pins.sha flow/power.tcl $(STAGE_FILES)
$(FLOW)/hash/scan.sha: $(FLOW)/hash/power.sha flow/scan_swap.tcl $(STAGE_FILES)
$(FLOW)/hash/place.sha: $(FLOW)/hash/scan.sha flow/place.tcl flow/unit_cells.py flow/unit_picture.py flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc $(STAGE_FILES)
$(FLOW)/hash/repair.sha: $(FLOW)/hash/place.sha flow/repair.tcl constraints/func.sdc $(STAGE_FILES)

# Synthesis
synth: $(FLOW)/synth/squaring_engine.v

$(FLOW)/synth/squaring_engine.v: $(FLOW)/hash/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,$(@D),constraints/func.sdc,$(RTL_FILES)) > $(@D)/synthesis.log 2>&1 || { tail -20 $(@D)/synthesis.log; exit 1; }
	@cat $(@D)/report.txt

# Floorplan, pins, power grid and scan swap
floorplan: $(FLOW)/5_scan.odb

$(FLOW)/2_floorplan.odb: $(FLOW)/hash/floorplan.sha | $(FLOW)/synth/squaring_engine.v
	@mkdir -p $(FLOW)/logs
	$(call layout,floorplan)

$(FLOW)/3_pins.odb: $(FLOW)/hash/pins.sha | $(FLOW)/2_floorplan.odb
	$(call layout,pins)

$(FLOW)/4_power.odb: $(FLOW)/hash/power.sha | $(FLOW)/3_pins.odb
	$(call layout,power)

$(FLOW)/5_scan.odb: $(FLOW)/hash/scan.sha | $(FLOW)/4_power.odb
	$(call layout,scan_swap)

# Global placement and scan stitching, then repair and the placed DEF
place: $(FLOW)/placed.def

$(FLOW)/6_place.odb: $(FLOW)/hash/place.sha | $(FLOW)/5_scan.odb
	$(call layout,place)

$(FLOW)/placed.def: $(FLOW)/hash/repair.sha | $(FLOW)/6_place.odb
	$(call layout,repair)
	@cat $(FLOW)/7_repair.summary.txt

# Checks of the placed design
check-floorplan: $(FLOW)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/placed.def --settings flow/settings.tcl \
	  --netlist $(FLOW)/synth/squaring_engine.v --chains $(FLOW)/scan_chains.json

early: $(FLOW)/placed.def
	signoff run signoff/squaring_engine.toml --early $(FLOW)/placed.def --out build/signoff/early
	signoff run signoff/squaring_engine_1ghz.toml --early $(FLOW)/placed.def --out build/signoff/early_1ghz
	signoff run signoff/squaring_engine_1100mhz.toml --early $(FLOW)/placed.def --out build/signoff/early_1100mhz

# Placement picture
picture: $(FLOW)/placement.png

$(FLOW)/placement.png: $(FLOW)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW) openroad -no_init -no_splash -exit flow/picture.tcl

# Back end
include flow/backend.mk

# Tests
-include tests/tests.mk
