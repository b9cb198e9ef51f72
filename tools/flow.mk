# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck
THREADS := 8

# SYNTHESIS
# The script reads its inputs from the environment of the rule.
define run_synthesis
SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_TAPS=$(TAPS) SYNTH_OUT=$(1) \
SYNTH_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" SYNTH_THREADS=$(THREADS) \
$(SYNTH_EXE) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# EQUIVALENCE
# The reference leaves out the scan outputs, which only the stitched netlist drives, and the
# candidate is a copy without them. Both lie one folder below the working folder, which is
# the real path, because the checker refuses a path through a symbolic link.
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(DESIGN) -G TAPS=$(TAPS) --lib $(SLOW_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
EQ_DB=$(2) EQ_NETLIST=$(1)/in/placed.v $(PNR_RUN) -log $(1)/netlist.log tools/eqcheck_netlist.tcl > /dev/null
cp -r $(SYNTH)/stages $(1)/in/stages
printf '%s\n' \
  "input_paths: ['in/ref.v', 'in/placed.v']" \
  "verilog_design1_top: $(DESIGN)" \
  "verilog_design2_top: $(DESIGN)" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(realpath $(lib))'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk, cfg_clk]" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 1800" \
  "report_json: report.json" \
  "log_file: eqcheck.log" > $(1)/job.yaml
cd "$$(realpath $(1))" && $(EQCHECK_EXE) --config job.yaml
endef
space := $(subst ,, )
comma := ,

# CLOCK TREE
# clk has its own tree from flow/clock_tree.tcl, so the tree builder is given cfg_clk
# alone. It spends skew on timing unless a bound is given.
ORFS_TOOL_VARS += CTS_ARGS="-clk_nets cfg_clk -max_skew 0.45"
