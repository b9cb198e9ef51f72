.PHONY: check-clock-tree check-clock-tree-fault check-scan check-scan-fault check-xprop check-xprop-fault checks

# INPUTS
CHECKS ?= build/checks
CHECK_THREADS ?= 4
# The bench runs at the clk period of the configuration.
CHECK_PERIOD_NS ?= 13.33
KIT_CELLS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_KIT ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS ?= sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEFS ?= $(SRAMS:%=$(BUILD)/views/%.lef)
SRAM_LIBS ?= $(SRAMS:%=$(BUILD)/views/%_TT_1p8V_25C.lib)
SLOW_LIB ?= $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB ?= $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB ?= $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
FUNC_SDC ?= constraints/tsc_func.sdc

ROUTED_DEF ?= $(BUILD)/final.def
ROUTED_NETLIST ?= $(BUILD)/final.v
SCAN_LISTING ?= $(BUILD)/orfs/reports/sky130hd/$(DESIGN)/base/scan_chains.txt
CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# The checks take the layout as it stands and never start the flow, so a missing input fails.
define need
@for file in $(1); do test -s $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; done
endef

# CLOCK TREE
# One session a corner, each with its own cell library and the matching extraction rules.
# The SRAMs have a typical view only, which every corner reads.
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CORNER_LIB.ss_100C_1v60 = $(SLOW_LIB)
CORNER_LIB.tt_025C_1v80 = $(TYPICAL_LIB)
CORNER_LIB.ff_n40C_1v95 = $(FAST_LIB)
CORNER_RC.ss_100C_1v60 = max
CORNER_RC.tt_025C_1v80 = nom
CORNER_RC.ff_n40C_1v95 = min
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(CORNER_RC.$(1)).calibre

# $(1) DEF, $(2) corner, $(3) output folder
define clock_tree_corner
CHECK_CORNER=$(2) CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(CORNER_LIB.$(2)) $(SRAM_LIBS)" \
  CHECK_RC_RULES=$(call RC_RULES,$(2)) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(3)/$(2).spef CHECK_SINKS=$(3)/$(2).sinks CHECK_TABLE=$(3)/$(2).txt \
  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_clock_tree.tcl > $(3)/$(2).log 2>&1 || status=1; \
  test -s $(3)/$(2).txt || { echo "FAIL $(2): no result, see $(3)/$(2).log"; status=1; };
endef

# $(1) DEF, $(2) corners, $(3) output folder
define clock_tree_check
@rm -rf $(3) && mkdir -p $(3)
@status=0; $(foreach corner,$(2),$(call clock_tree_corner,$(1),$(corner),$(3))) \
  printf "%-14s %-8s %-10s %6s %8s %8s %8s %8s\n" corner clock sinks count min_ns max_ns skew_ns spread_ns > $(3)/table.txt; \
  cat $(foreach corner,$(2),$(3)/$(corner).txt) >> $(3)/table.txt 2>/dev/null; \
  cat $(3)/table.txt; exit $$status
endef

check-clock-tree:
	$(call need,$(ROUTED_DEF) $(CHECK_LEFS) $(SRAM_LIBS))
	$(call clock_tree_check,$(ROUTED_DEF),$(CLOCK_CORNERS),$(CHECKS)/clock_tree)

# A delay cell in front of one SRAM clock pin must fail the slow corner on skew, at that pin,
# and the same pin taken off its clock gate must fail as ungated.
check-clock-tree-fault:
	$(call need,$(ROUTED_DEF) $(CHECK_LEFS) $(SRAM_LIBS))
	@rm -rf $(CHECKS)/clock_tree_fault && mkdir -p $(CHECKS)/clock_tree_fault
	@$(call clock_tree_fault,delay,"^FAIL ss_100C_1v60: clk skew .*latest u_table3.u_macro/clk0")
	@$(call clock_tree_fault,ungated,"^FAIL ss_100C_1v60: u_table3.u_macro/clk0 is on clk but not behind a clock gate")
	@echo "PASS the clock tree check fails on every fault case"

# $(1) case, $(2) line that the check must print
define clock_tree_fault
mkdir -p $(CHECKS)/clock_tree_fault/$(1) && \
FAULT_CASE=$(1) FAULT_DEF=$(ROUTED_DEF) FAULT_OUT=$(CHECKS)/clock_tree_fault/$(1)/final.def FAULT_LEFS="$(CHECK_LEFS)" \
  openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/clock_tree_fault.tcl \
  > $(CHECKS)/clock_tree_fault/$(1)/fault.log 2>&1 || { tail -5 $(CHECKS)/clock_tree_fault/$(1)/fault.log; exit 1; }; \
if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ROUTED_DEF=$(CHECKS)/clock_tree_fault/$(1)/final.def \
  CLOCK_CORNERS=ss_100C_1v60 CHECKS=$(CHECKS)/clock_tree_fault/$(1) check-clock-tree > $(CHECKS)/clock_tree_fault/$(1)/check.txt 2>&1; \
  then cat $(CHECKS)/clock_tree_fault/$(1)/check.txt; echo "FAIL $(1): the clock tree check passed"; exit 1; fi; \
grep -q $(2) $(CHECKS)/clock_tree_fault/$(1)/check.txt || \
  { cat $(CHECKS)/clock_tree_fault/$(1)/check.txt; echo "FAIL $(1): no line $(2)"; exit 1; }; \
echo "PASS $(1): $$(grep -m1 $(2) $(CHECKS)/clock_tree_fault/$(1)/check.txt)";
endef

# SIMULATOR
# Each cell's storage element gets one unit of delay and every other gate none, so the whole
# clock tree switches in one time step and no flop can take a neighbour's new output. With no
# delay at all, a flop deep in the tree could see the new value of a shallower one.
SIM = poppy sim --threads $(CHECK_THREADS)
CELL_MODELS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -v $(KIT_CELLS)/verilog/primitives.v -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v \
  $(SRAMS:%=-v $(SRAM_KIT)/verilog/%.v)

# SCAN SHIFT
# $(1) netlist, $(2) output folder
define scan_check
@mkdir -p $(2)
@tclsh scripts/scan_chains.tcl $(SCAN_LISTING) $(1) $(2)/scan_chains.svh
@$(SIM) $(CELL_MODELS) $(1) tests/scan/tsc_scan_tb.sv +incdir+$(2) --top tsc_scan_tb > $(2)/sim.log 2>&1; status=$$?; \
  grep -v " Reading \| Writing \|warning" $(2)/sim.log | grep "chain\|passed\|ERROR\|error"; exit $$status
endef

check-scan:
	$(call need,$(ROUTED_NETLIST) $(SCAN_LISTING))
	$(call scan_check,$(ROUTED_NETLIST),$(CHECKS)/scan)

check-scan-fault:
	$(call need,$(ROUTED_NETLIST) $(SCAN_LISTING) $(CHECK_LEFS))
	@mkdir -p $(CHECKS)/scan_fault
	@FAULT_NETLIST=$(ROUTED_NETLIST) FAULT_OUT=$(CHECKS)/scan_fault/final.v FAULT_LEFS="$(CHECK_LEFS)" \
	  openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/scan_fault.tcl \
	  > $(CHECKS)/scan_fault/fault.log 2>&1 || { tail -5 $(CHECKS)/scan_fault/fault.log; exit 1; }
	@grep "^fault:" $(CHECKS)/scan_fault/fault.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ROUTED_NETLIST=$(CHECKS)/scan_fault/final.v \
	  CHECKS=$(CHECKS)/scan_fault check-scan > $(CHECKS)/scan_fault/check.txt 2>&1; \
	  then cat $(CHECKS)/scan_fault/check.txt; echo "FAIL the scan shift check passed the crossed chain"; exit 1; fi
	@cat $(CHECKS)/scan_fault/check.txt
	@grep -q "^15 passed, 1 failed" $(CHECKS)/scan_fault/check.txt && grep -q "^chain  7 .* [1-9][0-9]* mismatches" $(CHECKS)/scan_fault/check.txt || \
	  { echo "FAIL the scan shift check did not fail on chain 7 alone"; exit 1; }
	@echo "PASS the scan shift check fails on the crossed chain"

# FOUR-STATE RESET
# Each run asserts both resets together and, by the bench's default, releases them 4 periods of
# the slower clock later. The grid spreads the first edge of clk over one clk period and that of
# cfg_clk over one cfg_clk period. The tightest start under that release has the fourth cfg_clk
# edge after the assertion just ahead of the first clk edge after the release, because the
# link's reset took hold at the third. The first clk phase puts a clk edge 0.03 ns (13.33 ns)
# or 0.05 ns (10 ns) after the release, and the last two cfg_clk phases put the fourth edge
# 0.11 to 0.13 ns and 0.95 to 0.97 ns ahead of it. No phase puts an edge on the assertion or
# the release.
XPROP_CFG_PERIOD_NS ?= 20.0
XPROP_CLK_PHASES ?= 10
XPROP_CFG_PHASES ?= 24
XPROP_ROW_TIMEOUT_S ?= 120
XPROP_TIMEOUT_S ?= 900
XPROP_CONTROLS = cor_out_valid|cor_out_data|cfg_in_ready|cfg_out_valid|cfg_out_data

# Power-up cases of earlier reset rules, each with its own release times. The check runs them
# again at the bench's default release.
XPROP_RULE_CASES ?= tests/cases/xprop_reset_rules.txt

define xprop_grid
awk -v clk=$(CHECK_PERIOD_NS) -v cfg=$(XPROP_CFG_PERIOD_NS) -v clk_phases=$(XPROP_CLK_PHASES) -v cfg_phases=$(XPROP_CFG_PHASES) \
  'BEGIN { for (i = 0; i < clk_phases; i++) for (j = 0; j < cfg_phases; j++) \
    printf "+clk_period_ns=%s +cfg_period_ns=%s +clk_edge_ns=%.3f +cfg_edge_ns=%.3f\n", \
      clk, cfg, 0.55 + i * clk / clk_phases, 0.5 + cfg * (j + 0.9) / cfg_phases }'
endef

# The rows run side by side, one a core. A row passes when the simulator ended it with exit 0
# and the bench printed no unknown output and its count with none failed. A row counts as
# unknown when the bench ended with its failed count and named at least one control output
# unknown. A time-out, a build error, a missing record or log and any other end fail the row.
# $(1) netlist, $(2) rows, $(3) output folder
define xprop_runs
rm -rf $(3)/batch $(3)/results.txt && mkdir -p $(3); \
start=$$(date +%s); \
timeout $(XPROP_TIMEOUT_S) poppy batch --plain --lanes $(2) --out $(3)/batch -j $(CHECK_THREADS) --timeout $(XPROP_ROW_TIMEOUT_S) \
  $(CELL_MODELS) $(1) tests/xprop/tsc_xprop_tb.sv --top tsc_xprop_tb > $(3)/batch.log 2>&1; batch_status=$$?; \
rows=$$(grep -c . $(2)); passed=0; unknown=0; failed=0; row=0; \
while [ $$row -lt $$rows ]; do \
  out=$(3)/batch/rows/$$row/stdout; \
  record=$$(awk -v row=$$row '$$1 == row { $$1 = ""; print substr($$0, 2) }' $(3)/batch/records.txt 2>/dev/null); \
  first=$$(grep -m 1 -E "^[0-9.]+ ns: ($(XPROP_CONTROLS)) is unknown" $$out 2>/dev/null); \
  if [ "$$record" = "V EXIT status=0" ] && grep -qE "^[0-9]+ passed, 0 failed$$" $$out && ! grep -q " is unknown" $$out; then \
    result=pass; passed=$$((passed + 1)); \
  elif [ "$$record" = "V EXIT status=1" ] && grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $$out && [ -n "$$first" ]; then \
    result=unknown; unknown=$$((unknown + 1)); \
  else \
    result=fail; failed=$$((failed + 1)); \
  fi; \
  echo "$$row $$result $$(sed -n "$$((row + 1))p" $(2)) [$${record:-no record}] $$first" >> $(3)/results.txt; \
  row=$$((row + 1)); \
done; \
echo "$$rows runs, $$passed passed, $$unknown with a control output unknown, $$failed failed otherwise, $$(( $$(date +%s) - start )) s, simulator exit $$batch_status" \
  | tee $(3)/summary.txt
endef

check-xprop:
	$(call need,$(ROUTED_NETLIST) $(XPROP_RULE_CASES))
	@mkdir -p $(CHECKS)/xprop
	@$(xprop_grid) > $(CHECKS)/xprop/rows.txt
	@sed 's/ +[a-z_]*release_ns=[0-9.]*//g' $(XPROP_RULE_CASES) >> $(CHECKS)/xprop/rows.txt
	@$(call xprop_runs,$(ROUTED_NETLIST),$(CHECKS)/xprop/rows.txt,$(CHECKS)/xprop)
	@grep -v "^[0-9]* pass " $(CHECKS)/xprop/results.txt | head -20
	@grep -q "^\([1-9][0-9]*\) runs, \1 passed, .*, simulator exit 0$$" $(CHECKS)/xprop/summary.txt || \
	  { echo "FAIL the four-state check at clk $(CHECK_PERIOD_NS) ns, see $(CHECKS)/xprop/results.txt"; exit 1; }
	@echo "PASS the four-state check at clk $(CHECK_PERIOD_NS) ns"

# Two fault cases. A cut reset in a copy of the netlist must leave cor_out_valid unknown. The
# power-up cases with their own release times, each reset held for 3 periods of its own clock
# or both for 3 periods of the slower clock, must each leave a control output unknown.
check-xprop-fault:
	$(call need,$(ROUTED_NETLIST) $(CHECK_LEFS) $(XPROP_RULE_CASES))
	@mkdir -p $(CHECKS)/xprop_fault
	@FAULT_NETLIST=$(ROUTED_NETLIST) FAULT_OUT=$(CHECKS)/xprop_fault/final.v FAULT_LEFS="$(CHECK_LEFS)" \
	  openroad -exit -no_init -threads $(CHECK_THREADS) tests/cases/xprop_fault.tcl \
	  > $(CHECKS)/xprop_fault/fault.log 2>&1 || { tail -5 $(CHECKS)/xprop_fault/fault.log; exit 1; }
	@grep "^fault:" $(CHECKS)/xprop_fault/fault.log
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ROUTED_NETLIST=$(CHECKS)/xprop_fault/final.v \
	  CHECKS=$(CHECKS)/xprop_fault XPROP_CLK_PHASES=1 XPROP_CFG_PHASES=1 check-xprop > $(CHECKS)/xprop_fault/check.txt 2>&1; \
	  then cat $(CHECKS)/xprop_fault/check.txt; echo "FAIL the four-state check passed the cut reset"; exit 1; fi
	@cat $(CHECKS)/xprop_fault/check.txt
	@missing=0; for row in $$(cut -d " " -f 1 $(CHECKS)/xprop_fault/xprop/results.txt); do \
	  grep -q "^cor_out_valid .* [1-9][0-9]* unknown" $(CHECKS)/xprop_fault/xprop/batch/rows/$$row/stdout || missing=1; done; \
	  grep -q "^[1-9][0-9]* runs, 0 passed, [1-9][0-9]* with a control output unknown, 0 failed" $(CHECKS)/xprop_fault/xprop/summary.txt && \
	  [ $$missing -eq 0 ] || { echo "FAIL the four-state check did not find cor_out_valid unknown in every run"; exit 1; }
	@echo "PASS the four-state check fails on the cut reset"
	@$(call xprop_runs,$(ROUTED_NETLIST),$(XPROP_RULE_CASES),$(CHECKS)/xprop_rules)
	@cat $(CHECKS)/xprop_rules/results.txt
	@grep -q "^\([1-9][0-9]*\) runs, 0 passed, \1 with a control output unknown, 0 failed" $(CHECKS)/xprop_rules/summary.txt || \
	  { echo "FAIL the four-state check did not find a control output unknown in every case of the earlier reset rules"; exit 1; }
	@echo "PASS the four-state check fails on every case of the earlier reset rules"

# RANDOM TWO-STATE START
# The reference model and testbench with every register, latch and SRAM word of tsc started from
# random two-state values. The clock gate cell comes from the project's model, the SRAMs from the kit.
# The part that --two-state-module names takes in every instance below it, so the kit's SRAM
# models and their arrays start random too, and reset_memory reads words that no burst wrote.
.PHONY: check-two-state check-two-state-fault
TWO_STATE_TESTS ?= workload reset_both reset_memory
TWO_STATE_SEED ?= 1234
TWO_STATE_PART ?= tsc
GATE_MODEL ?= tests/models/sdlclkp.sv

# A run passes when the simulator exits 0, the bench ends in BENCH PASS, and the SRAM models print
# reads, none of them with an unknown bit. The reads are counted here, because an SRAM left
# outside the part reads X, which becomes a known value where it enters the part, and the bench
# then passes reset_memory.
check-two-state:
	$(call need,$(GATE_MODEL) $(SRAMS:%=$(SRAM_KIT)/verilog/%.v))
	@mkdir -p $(CHECKS)/two_state
	@printf '%s\n' $(GATE_MODEL) $(SRAMS:%=$(SRAM_KIT)/verilog/%.v) $(RTL) tb/tsc_model.sv tb/tsc_tb.sv tb/tsc_snapshot_check.sv \
	  > $(CHECKS)/two_state/files.f
	@passed=0; failed=0; for test in $(TWO_STATE_TESTS); do \
	  log=$(CHECKS)/two_state/$$test.log; \
	  $(SIM) -f $(CHECKS)/two_state/files.f --top tsc_tb --seed 7 --two-state=random:$(TWO_STATE_SEED) \
	    $(TWO_STATE_PART:%=--two-state-module %) +test=$$test +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  reads=$$(grep -c " Reading .* dout[01]=" $$log); unknown=$$(grep -c " Reading .* dout[01]=[01]*[xz]" $$log); \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log && \
	    [ $$reads -gt 0 ] && [ $$unknown -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "PASS test=$$test, $$reads SRAM reads, none unknown"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL test=$$test, exit $$status, $$unknown of $$reads SRAM reads unknown, see $$log"; \
	    grep -m 2 -B 1 "BENCH FAIL" $$log; \
	  fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# A clock gate held closed must fail every test in the bench itself, not in the build. The second
# case names every RTL module but tsc and the two SRAM wrappers as the part, so the SRAM words
# start unknown, and the check must fail reset_memory on its unknown reads.
TWO_STATE_NO_SRAMS = $(filter-out tsc tsc_sram_256x32 tsc_sram_512x32,$(basename $(notdir $(RTL))))

check-two-state-fault:
	@mkdir -p $(CHECKS)/two_state_fault
	@sed 's/enable_latched = GATE | SCE;/enable_latched = 1'\''b0;/' $(GATE_MODEL) > $(CHECKS)/two_state_fault/sdlclkp.sv
	@grep -q "enable_latched = 1'b0;" $(CHECKS)/two_state_fault/sdlclkp.sv || \
	  { echo "FAIL the closed clock gate model was not made from $(GATE_MODEL)"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) GATE_MODEL=$(CHECKS)/two_state_fault/sdlclkp.sv \
	  CHECKS=$(CHECKS)/two_state_fault check-two-state > $(CHECKS)/two_state_fault/check.txt 2>&1; \
	  then cat $(CHECKS)/two_state_fault/check.txt; echo "FAIL the two-state check passed the closed clock gate"; exit 1; fi
	@cat $(CHECKS)/two_state_fault/check.txt
	@missing=0; for test in $(TWO_STATE_TESTS); do \
	  grep -q "BENCH FAIL" $(CHECKS)/two_state_fault/two_state/$$test.log || missing=1; done; \
	  grep -q "^0 passed, $(words $(TWO_STATE_TESTS)) failed" $(CHECKS)/two_state_fault/check.txt && [ $$missing -eq 0 ] || \
	  { echo "FAIL the two-state check did not fail every test in the bench"; exit 1; }
	@echo "PASS the two-state check fails on the closed clock gate"
	@mkdir -p $(CHECKS)/two_state_sram_fault
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TWO_STATE_TESTS=reset_memory \
	  TWO_STATE_PART="$(TWO_STATE_NO_SRAMS)" CHECKS=$(CHECKS)/two_state_sram_fault check-two-state \
	  > $(CHECKS)/two_state_sram_fault/check.txt 2>&1; \
	  then cat $(CHECKS)/two_state_sram_fault/check.txt; echo "FAIL the two-state check passed the unknown SRAM words"; exit 1; fi
	@cat $(CHECKS)/two_state_sram_fault/check.txt
	@echo "bench with unknown SRAM words: $$(grep -m 1 '^BENCH' $(CHECKS)/two_state_sram_fault/two_state/reset_memory.log)"
	@grep -q "^FAIL test=reset_memory, exit [0-9]*, [1-9][0-9]* of [0-9]* SRAM reads unknown" $(CHECKS)/two_state_sram_fault/check.txt || \
	  { echo "FAIL the two-state check did not find unknown SRAM reads"; exit 1; }
	@echo "PASS the two-state check fails on SRAM words outside the random start"

# LONG RUN OF 1,026 BLOCKS
# The bench's blocks case reads STATUS bits 10 to 15, which only a run past 1,024 block ends
# sets. It takes about 50 s in the sign-off's simulator, over the bench's 40 s, so it runs here
# in four states with the committed clock gate model and the kit's SRAM models.
.PHONY: check-blocks check-blocks-fault
BLOCKS_LMS ?= rtl/tsc_lms.sv

check-blocks:
	$(call need,$(GATE_MODEL) $(BLOCKS_LMS) $(SRAMS:%=$(SRAM_KIT)/verilog/%.v))
	@mkdir -p $(CHECKS)/blocks
	@printf '%s\n' $(GATE_MODEL) $(SRAMS:%=$(SRAM_KIT)/verilog/%.v) $(filter-out rtl/tsc_lms.sv,$(RTL)) $(BLOCKS_LMS) \
	  tb/tsc_model.sv tb/tsc_tb.sv tb/tsc_snapshot_check.sv > $(CHECKS)/blocks/files.f
	@log=$(CHECKS)/blocks/blocks.log; \
	  $(SIM) -f $(CHECKS)/blocks/files.f --top tsc_tb --seed 7 +test=blocks +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  grep -v " Reading \| Writing \|warning" $$log | grep -m 4 "long run\|BENCH FAIL\|expected\|cycles"; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v ' Reading \| Writing \|warning' $$log | grep '^BENCH' | tail -1)" = "BENCH PASS" ] && \
	    ! grep -q "BENCH FAIL" $$log && grep -q "^long run: 1026 blocks" $$log; then echo "PASS test=blocks"; \
	  else echo "FAIL test=blocks, exit $$status, see $$log"; exit 1; fi

# The block counter with bit 10 stuck at 0, as sign-off's draw makes it, must fail the case in
# the bench.
check-blocks-fault:
	@mkdir -p $(CHECKS)/blocks_fault
	@sed "s/block_count <= block_count + 16'd1;/block_count <= (block_count + 16'd1) \& ~16'h0400;/" rtl/tsc_lms.sv \
	  > $(CHECKS)/blocks_fault/tsc_lms.sv
	@grep -q "block_count <= (block_count + 16'd1) & ~16'h0400;" $(CHECKS)/blocks_fault/tsc_lms.sv || \
	  { echo "FAIL the stuck block counter was not made from rtl/tsc_lms.sv"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BLOCKS_LMS=$(CHECKS)/blocks_fault/tsc_lms.sv \
	  CHECKS=$(CHECKS)/blocks_fault check-blocks > $(CHECKS)/blocks_fault/check.txt 2>&1; \
	  then cat $(CHECKS)/blocks_fault/check.txt; echo "FAIL the blocks check passed the stuck block counter"; exit 1; fi
	@cat $(CHECKS)/blocks_fault/check.txt
	@grep -q "BENCH FAIL" $(CHECKS)/blocks_fault/blocks/blocks.log || \
	  { echo "FAIL the blocks check did not fail in the bench"; exit 1; }
	@echo "PASS the blocks check fails on the block counter with bit 10 stuck at 0"

# ALL
checks: check-clock-tree check-clock-tree-fault check-scan check-scan-fault check-xprop check-xprop-fault \
  check-two-state check-two-state-fault check-blocks check-blocks-fault
