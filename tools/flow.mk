# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQCHECK_EXE := eqcheck
THREADS := 8

# SYNTHESIS
# The script reads its inputs from the environment of the rule. A speed grade names its own
# script, which sets its options and then reads synth.tcl, and may give synthesis its own
# constraints (SYNTH_CONSTRAINTS) in place of the layout's.
SYNTH_SCRIPT ?= tools/synth.tcl
define run_synthesis
SYNTH_RTL="$(RTL)" SYNTH_SDC=$(or $(SYNTH_CONSTRAINTS),$(SDC)) SYNTH_TAPS=$(TAPS) SYNTH_OUT=$(1) \
SYNTH_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEF) $(SRAM_LEFS)" SYNTH_THREADS=$(THREADS) \
$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# PLACE AND ROUTE
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# METAL-ONLY PATCH
# $(1) is the environment of the patch script, $(2) its log. A spare whose pin the base's
# wiring has left without an access point stops the router with DRT-0073 ("No access point
# for INST/PIN"), and a spare at a short, with an abutting spare's pin or with its group's
# tie net, is named by the patch script's query of the route's violations (FLW-0941 "... pass
# over INST"). The patch is then made again from the routed base with that spare in
# M1_PASS_OVER, up to seven times.
define run_m1_patch
pass_over=""; for attempt in 1 2 3 4 5 6 7 8; do \
  M1_PASS_OVER="$$pass_over" $(1) $(PNR_RUN) -log $(2) eco/m1_patch.tcl > /dev/null && break; \
  shut=$$(sed -n 's/.*DRT-0073.* No access point for \(spare_[^/ ]*\)\/.*/\1/p' $(2) | head -1); \
  reason="has a pin without an access point"; \
  if [ -z "$$shut" ]; then \
    shut=$$(sed -n 's/.*FLW-0941.* by spare spare_[^ ]*: pass over \(spare_[^ ]*\)$$/\1/p' $(2) | head -1); \
    reason="stands at a short of the patch's route"; \
  fi; \
  if [ -z "$$shut" ] || [ $$attempt = 8 ]; then tail -20 $(2); exit 1; fi; \
  echo "m1 patch: $$shut $$reason, patching again without it"; \
  pass_over="$$pass_over $$shut"; \
done
endef

# SPARE PIN ACCESS
# $(1) routed DEF, $(2) the list of spare pins without an access point, $(3) log. The router
# warns of each such pin (DRT-0074) and stops at the last (DRT-0073), counting them; every
# other end of the run fails.
define run_spare_access
SPARE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" SPARE_DEF=$(1) $(PNR_RUN) scripts/spare_access.tcl > $(3) 2>&1; status=$$?; \
  sed -n 's/.*DRT-007[34]\] No access point for \([^ ]*\) .*/\1/p' $(3) | sort > $(2); \
  if [ $$status -eq 0 ]; then grep -q "^spare access: every pin reached" $(3) && test ! -s $(2); \
  else test "$$(wc -l < $(2))" = "$$(sed -n 's/.*ERROR DRT-0073.* \([0-9][0-9]*\) pins have none .*/\1/p' $(3))"; fi || \
  { rm -f $(2); tail -5 $(3); echo "FAIL the spare access probe did not end as expected, see $(3)"; exit 1; }
endef

# EQUIVALENCE
# The reference leaves out the scan outputs, which only the stitched netlist drives, and the
# candidate is a copy without them. Both lie one folder below the working folder, which is
# the real path, because the checker refuses a path through a symbolic link. $(3) is the claim:
# the placed netlist is one power-up of the RTL after its reset; a routed netlist, whose tree
# stage copies clock gates, is compared register by register, with the copies of a gate taken
# to power up alike.
EQ_CLAIM_PLACED := "mode: replace" "golden_x: free"
EQ_CLAIM_ROUTED := "registers: paired" "cloned_gates: allow"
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
  $(3) \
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
# $(1) the folder of a passing run, $(2) the fault's folder. The first nand2 of the candidate
# becomes a nor2, and the checker must not pass and must name points that differ. With the
# registers paired, the change can also cost the clock gate copies their partners, and the
# checker then stops with no answer (exit 2) after naming the differing points.
define run_equivalence_fault
rm -rf $(2) && mkdir -p $(2)/in
cp -r $(1)/in/ref.v $(1)/in/stages $(1)/job.yaml $(2)/
mv $(2)/ref.v $(2)/stages $(2)/in/
awk '!done && /^ *sky130_fd_sc_hd__nand2_1 / { sub(/sky130_fd_sc_hd__nand2_1/, "sky130_fd_sc_hd__nor2_1"); done = 1; \
  print "fault: " $$0 > "/dev/stderr" } { print }' $(1)/in/placed.v > $(2)/in/placed.v
! cmp -s $(1)/in/placed.v $(2)/in/placed.v || { echo "FAIL no nand2 was changed"; exit 1; }
cd "$$(realpath $(2))" && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep "points that differ\|Verdict" run.log | sed 's/^.*\] //' | cut -c1-200; \
  test $$status -ne 0 || { echo "FAIL the equivalence check passed the changed gate"; exit 1; }; \
  grep -q "points that differ" run.log || { echo "FAIL the equivalence check named no differing point"; exit 1; }
@echo "PASS the equivalence check finds the changed gate"
endef
# $(1) the folder of a passing run, $(2) the fault's folder, $(3) a spare and2 that the patch
# joined, made an or2 in a copy of the candidate. Under the routed claim every changed gate
# that was tried ended INCONCLUSIVE with 643 registers unpaired, so both the unchanged and the
# changed candidate are judged from reset. The unchanged one must not be NOT-EQUIVALENT there,
# and the changed one must be, in the exit code, the report and the log.
EQ_CLAIM_RESET := "mode: reset" "reset: {rst_n: 0, cfg_rst_n: 0}" "reset_cycles: 4" "cloned_gates: allow"
define run_equivalence_patch_fault
@test -n "$(3)" || { echo "FAIL no spare and2 of the patch to change"; exit 1; }
@rm -rf $(2) && mkdir -p $(2)/unchanged/in $(2)/changed/in
@for case in unchanged changed; do cp -r $(1)/in/ref.v $(1)/in/stages $(2)/$$case/in/ && \
  grep -v "^registers:\|^cloned_gates:" $(1)/job.yaml > $(2)/$$case/job.yaml && \
  printf '%s\n' $(EQ_CLAIM_RESET) >> $(2)/$$case/job.yaml || exit 1; done
@cp $(1)/in/placed.v $(2)/unchanged/in/placed.v
@awk '$$1 == "sky130_fd_sc_hd__and2_1" && $$2 == "$(3)" { sub(/sky130_fd_sc_hd__and2_1/, "sky130_fd_sc_hd__or2_1"); \
  print "fault: " $$0 > "/dev/stderr" } { print }' $(1)/in/placed.v > $(2)/changed/in/placed.v
@! cmp -s $(1)/in/placed.v $(2)/changed/in/placed.v || { echo "FAIL $(3) was not changed"; exit 1; }
@cd "$$(realpath $(2)/unchanged)" && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "unchanged candidate, exit $$status: $$(grep -m1 "Verdict" run.log | sed 's/^.*\] //' | cut -c1-100)"; \
  case $$status in 0|2) ;; *) echo "FAIL the unchanged candidate ends with exit $$status from reset, so the claim cannot judge the change"; exit 1;; esac
@cd "$$(realpath $(2)/changed)" && $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  verdict=$$(python3 -c 'import json; report = json.load(open("report.json")); print(report["verdict"], report["exit_code"], "|", report["why"])' 2>&1); \
  echo "changed candidate, exit $$status: $$(grep -m1 "Verdict" run.log | sed 's/^.*\] //' | cut -c1-100)"; \
  echo "report: $$verdict"; \
  test $$status -eq 1 && grep -q "Verdict: NOT-EQUIVALENT" run.log && case "$$verdict" in "NOT-EQUIVALENT 1 |"*) true;; *) false;; esac || \
    { echo "FAIL the changed gate $(3) is not NOT-EQUIVALENT"; exit 1; }
@echo "PASS the equivalence check proves the changed gate $(3) NOT-EQUIVALENT"
endef
space := $(subst ,, )
comma := ,

# CLOCK TREE
# clk has its own tree from flow/clock_tree.tcl, so the tree builder is given cfg_clk
# alone. It spends skew on timing unless a bound is given.
ORFS_CTS_ARGS := -clk_nets cfg_clk -max_skew 0.45
ORFS_TOOL_VARS += CTS_ARGS="$(ORFS_CTS_ARGS)"
