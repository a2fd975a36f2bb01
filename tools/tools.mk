# ==============================================================================
#  tools.mk  Commands of the synthesis, layout and equivalence tools
# ==============================================================================

THREADS       ?= 8
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
VT_LIST       ?= RVT LVT

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) RCA_VT_LIST="$(VT_LIST)" RCA_THREADS=$(THREADS) \
             gatesyn tools/synth.tcl

# Lines of the synthesis log that give the estimated layout figures
SYNTH_SUMMARY = grep -h "FLOW-040"

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------
LAYOUT_TOOL = OPENROAD_EXE=$(shell command -v laypnr)

# Scripts that read the layout tool's databases, which OpenROAD can't read
DATABASE_TOOL = laypnr -exit -no_splash -threads 1

# Timing repair on the routed design: without these the repair moves cells
# along late paths and may place a crowded die again, which would reroute far
# more than the repaired nets.
export ROUTED_REPAIR_OPTIONS = -skip_cell_moves -skip_placing_again

# Messages of the layout tool that make a stage fail: an SDC object that
# matches nothing.
LAYOUT_FAIL_PATTERN = \[WARNING STA-03(4[0-9]|5[0-9]|6[0-9])\]|not found

# ------------------------------------------------------------------------------
#  Equivalence
# ------------------------------------------------------------------------------
EQUIV_LIBS = $(sort $(wildcard $(foreach vt,$(LAYOUT_VT_LIST),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Reference of the level's RTL, without the scan outputs that the netlist
# drives.
define equiv_reference
gatesyn ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out -o $(1) $(2)
endef

define equiv_job
printf '%s\n' \
  "input_paths:" \
  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
  "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
  "verilog_design1_top: '$(LEVEL)'" \
  "verilog_design2_top: '$(LEVEL)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'hclk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['inputs/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" > $(1)
endef
comma := ,

EQUIVALENCE = eqcheck --config
