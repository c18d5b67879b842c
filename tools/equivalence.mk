# Equivalence checker and netlist writer commands for the own checks

EQUIV_THREADS = 6
EQUIV_WALL_S = 2700

# The synthesis stages guide the proof; without them the netlist synthesized at 1 GHz had no answer
# after 1,200 s, and with them it is proved in under a minute.
EQUIV_HINTS = $(FLOW)/synth/stages
ASAP7_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIBERTY)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) $(ASAP7_LIBERTY)/fakeram_256x64.lib

# Flat netlist of a DEF or netlist, written by the layout tool: $(1) source, $(2) netlist
write_flat_netlist = CHECK_SOURCE=$(1) CHECK_NETLIST=$(2) laypnr -threads 3 -no_init -no_splash -exit \
  -log $(2).log scripts/write_netlist.tcl > /dev/null

# Reference of the RTL without the scan outputs: $(1) folder, $(2) sources
write_reference = gatesyn ref --top squaring_engine $(addprefix --lib ,$(filter %SEQ_RVT_SS_nldm_220123.lib %fakeram_256x64.lib,$(EQUIV_LIBERTY))) \
  --remove-port scan_out --findings $(1)/findings.txt -o $(1)/reference.v $(2)

# Job file for the proof, in $(1) with its inputs in $(1)/in
# Both clocks are listed, so the glitch rule is off; x in the reference is a don't-care when the findings name one.
define write_equivalence_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: 'squaring_engine'"; \
  echo "verilog_design2_top: 'squaring_engine'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach file,$(EQUIV_LIBERTY),'$(file)')))]"; \
  echo "mode: replace"; \
  echo "coarse_cells: true"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "clock: ['core_clk', 'apb_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {core_rst_n: 0, apb_rst_n: 0}"; \
  echo "reset_cycles: 4"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  if [ -d $(EQUIV_HINTS) ]; then rm -rf $(1)/in/stages && cp -r $(EQUIV_HINTS) $(1)/in/stages && echo "hints: ['in/stages']"; fi; \
} > $(1)/job.yaml
endef
comma := ,
empty :=
space := $(empty) $(empty)

# Run the proof in its own folder; only exit 0 is a pass
run_equivalence = cd $(1) && eqcheck --config job.yaml
