.PHONY: bench-resets bench-settling bench-periods bench-steps bench-sweep-fault bench-snapshot-fault

# BENCH AT OTHER CLOCK RATIOS
# Outside make ci. A run passes only when poppy exits 0, the log has no BENCH FAIL and its last
# BENCH line is BENCH PASS, so a time-out or a crash fails it. Every run also carries the
# assertion of tb/tsc_snapshot_check.sv, which sign-off's bench can't hold because it reaches
# inside the design.
SWEEP ?= build/bench_sweep
SWEEP_JOBS ?= 4
SWEEP_TIMEOUT ?= 600
SWEEP_DESIGN ?= $(firstword $(wildcard $(CONFIG)/design.json) design.json)
SWEEP_FILES = $(SWEEP)/files.f

# Registers and SRAM words start at 0, as in sign-off's two-state simulation. The reference model
# takes a word that reads unknown as a value that no later read can match, so with
# SWEEP_START=unknown test=reset_memory fails at every period and test=config at some.
SWEEP_START ?= zero
SWEEP_START_OPTIONS.zero := --x-initial 0
SWEEP_START_OPTIONS.unknown :=
SWEEP_SIM = poppy sim --threads 1 --build-threads 1 $(SWEEP_START_OPTIONS.$(SWEEP_START)) --top tsc_tb --seed 1

# RUNS
# One run a line: its name, then its plusargs. The runner is handed the folder first.
SWEEP_RUN = folder=$$1; name=$$2; shift 2; log=$$folder/logs/$$name.log; \
  timeout $(SWEEP_TIMEOUT) $(SWEEP_SIM) -f $(SWEEP_FILES) "$$@" > $$log 2>&1; status=$$?; \
  last=$$(grep "^BENCH" $$log | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then echo "$$name PASS"; \
  else echo "$$name FAIL exit $$status: $$(grep -m 1 " ns, cycle " $$log)"; fi

# $(1) file of runs, $(2) folder
define run_sweep
rm -rf $(2)/logs && mkdir -p $(2)/logs && \
  xargs -P $(SWEEP_JOBS) -L 1 sh -c '$(SWEEP_RUN)' sweep $(2) < $(1) | sort > $(2)/results.txt; \
  test $$(wc -l < $(2)/results.txt) -eq $$(wc -l < $(1)) || { echo "FAIL $(2): $$(wc -l < $(2)/results.txt) results for $$(wc -l < $(1)) runs"; exit 1; }
endef

SWEEP_BENCH = tb/tsc_model.sv tb/tsc_tb.sv tb/tsc_snapshot_check.sv

$(SWEEP_FILES): FORCE
	$(call need,$(GATE_MODEL) $(SRAMS:%=$(SRAM_KIT)/verilog/%.v) $(RTL) $(SWEEP_BENCH))
	@mkdir -p $(@D)
	@printf '%s\n' $(GATE_MODEL) $(SRAMS:%=$(SRAM_KIT)/verilog/%.v) $(RTL) $(SWEEP_BENCH) > $@

# TABLE OF RUNS
# $(1) file of runs, $(2) results: a row by the part of a run's name before @, a column by the
# part after it, both in the order of the runs
define sweep_table
awk -v results=$(2) '{ split($$1, part, "@"); \
    if (!(part[1] in rows)) { rows[part[1]] = 1; row[++height] = part[1] } \
    if (!(part[2] in columns)) { columns[part[2]] = 1; column[++width] = part[2] } } \
  END { while ((getline line < results) > 0) { split(line, field, " "); outcome[field[1]] = field[2] } \
    printf "%-34s", ""; for (c = 1; c <= width; c++) printf " %10s", column[c]; printf "\n"; \
    for (r = 1; r <= height; r++) { printf "%-34s", row[r]; \
      for (c = 1; c <= width; c++) { name = row[r] "@" column[c]; printf " %10s", name in outcome ? outcome[name] : "-" } \
      printf "\n" } }' $(1)
endef

# RESETS AGAINST THE CLK PERIOD
SWEEP_RESET_TESTS ?= reset_clk reset_cfg reset_both
SWEEP_RESET_PERIODS ?= $(shell awk 'BEGIN { for (p = 9.0; p <= 15.001; p += 0.25) printf "%.2f ", p }') 13.33

bench-resets: $(SWEEP_FILES)
	@mkdir -p $(SWEEP)/resets
	@for period in $(SWEEP_RESET_PERIODS); do for test in $(SWEEP_RESET_TESTS); do \
	  echo "$$period@test=$$test +test=$$test +period_ns=$$period"; done; done > $(SWEEP)/resets/runs.txt
	@$(call run_sweep,$(SWEEP)/resets/runs.txt,$(SWEEP)/resets)
	@$(call sweep_table,$(SWEEP)/resets/runs.txt,$(SWEEP)/resets/results.txt) > $(SWEEP)/resets/table.txt
	@cat $(SWEEP)/resets/table.txt
	@grep " FAIL " $(SWEEP)/resets/results.txt || true
	@failed=$$(grep -c " FAIL " $(SWEEP)/resets/results.txt); \
	  echo "$$failed of $$(wc -l < $(SWEEP)/resets/results.txt) runs failed"; test $$failed -eq 0

# WHOLE BENCH AGAINST THE CLK PERIOD
# Every run of the design file's bench, and test=blocks once.
SWEEP_PERIODS ?= 9.0 10.0 11.0 12.0 13.33 14.0 15.0
SWEEP_BLOCKS_PERIOD ?= 13.33
# Runs separated by semicolons replace the design file's list.
SWEEP_PLUSARGS ?=

bench-periods: $(SWEEP_FILES)
	@mkdir -p $(SWEEP)/periods
	@if [ -n "$(SWEEP_PLUSARGS)" ]; then echo "$(SWEEP_PLUSARGS)" | tr ';' '\n'; \
	  else python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SWEEP_DESIGN); \
	  fi > $(SWEEP)/periods/plusargs.txt
	@test -s $(SWEEP)/periods/plusargs.txt || { echo "FAIL bench-periods: no runs in $(SWEEP_DESIGN)"; exit 1; }
	@for period in $(SWEEP_PERIODS); do while read -r args; do \
	  echo "$$(echo $$args | sed 's/^+//; s/ +/,/g')@$$period $$args +period_ns=$$period"; done < $(SWEEP)/periods/plusargs.txt; done > $(SWEEP)/periods/runs.txt
	@$(if $(SWEEP_BLOCKS_PERIOD),echo "test=blocks@$(SWEEP_BLOCKS_PERIOD) +test=blocks +period_ns=$(SWEEP_BLOCKS_PERIOD)" >> $(SWEEP)/periods/runs.txt)
	@$(call run_sweep,$(SWEEP)/periods/runs.txt,$(SWEEP)/periods)
	@$(call sweep_table,$(SWEEP)/periods/runs.txt,$(SWEEP)/periods/results.txt) > $(SWEEP)/periods/table.txt
	@cat $(SWEEP)/periods/table.txt
	@grep " FAIL " $(SWEEP)/periods/results.txt || true
	@failed=$$(grep -c " FAIL " $(SWEEP)/periods/results.txt); \
	  echo "$$failed of $$(wc -l < $(SWEEP)/periods/results.txt) runs failed"; test $$failed -eq 0

# BANDWIDTH SETTLING AGAINST THE STEP FRAME
# A run without its 24 SETTLE lines (eight channels, three phases), or with one that does not
# parse, fails. The table gives by phase the block from which all eight channels stay within one
# row, the channels that leave the band after entering it (channel:first block out) and those
# that never enter it. Phases 1 and 2 are judged against SETTLE_BOUND, phase 3 from block 0.
SWEEP_SETTLE_PERIODS ?= 10.0 13.33
SWEEP_STEP_FRAMES ?= $(shell seq 0 128 3968) 616 2189
SETTLE_BOUND ?= 14
SETTLE_REPORT ?= +settle_report=1

bench-settling: $(SWEEP_FILES)
	@mkdir -p $(SWEEP)/settling
	@for period in $(SWEEP_SETTLE_PERIODS); do for frame in $(SWEEP_STEP_FRAMES); do \
	  echo "$$period@$$frame +test=bandwidth +step_frame=$$frame $(SETTLE_REPORT) +period_ns=$$period"; done; done > $(SWEEP)/settling/runs.txt
	@$(call run_sweep,$(SWEEP)/settling/runs.txt,$(SWEEP)/settling)
	@cut -d ' ' -f 1 $(SWEEP)/settling/runs.txt | sort -t @ -k 1,1n -k 2,2n > $(SWEEP)/settling/names.txt
	@for log in $(SWEEP)/settling/logs/*.log; do name=$$(basename $$log .log); \
	  grep "^SETTLE " $$log | sed "s/^SETTLE /run=$$name /"; done > $(SWEEP)/settling/lines.txt
	@awk -v bound=$(SETTLE_BOUND) -v results=$(SWEEP)/settling/results.txt -v names=$(SWEEP)/settling/names.txt ' \
	  function rank(block) { return block == "none" ? 1000 : block + 0 } \
	  BEGIN { while ((getline line < results) > 0) { split(line, field, " "); outcome[field[1]] = field[2] } } \
	  { for (i = 1; i <= NF; i++) { split($$i, pair, "="); value[pair[1]] = pair[2] } \
	    if (!(value["phase"] ~ /^[123]$$/ && value["channel"] ~ /^[0-7]$$/ && value["settled_from"] ~ /^([0-9]+|none)$$/ && \
	      value["entered"] ~ /^[01]$$/ && value["left_after_entry"] ~ /^[01]$$/ && value["left_block"] ~ /^([0-9]+|none)$$/)) { \
	      print "unparsed: " $$0; bad++; next } \
	    key = value["run"] SUBSEP value["phase"]; lines[value["run"]]++; \
	    if (!(key in settled) || rank(value["settled_from"]) > rank(settled[key])) settled[key] = value["settled_from"]; \
	    if (value["left_after_entry"] == 1) left[key] = left[key] value["channel"] ":" value["left_block"] " "; \
	    if (value["entered"] == 0) never[key] = never[key] value["channel"] " " } \
	  END { printf "%-6s %5s", "period", "frame"; \
	    for (phase = 1; phase <= 3; phase++) printf " | %-4s %-26s %-7s", "p" phase, "left (channel:block)", "never"; printf "\n"; \
	    while ((getline run < names) > 0) { split(run, part, "@"); \
	      if (outcome[run] != "PASS" || lines[run] != 24) { printf "%-6s %5s | no result (%s, %d SETTLE lines)\n", part[1], part[2], outcome[run], lines[run]; bad++; continue } \
	      if (!(part[1] in seen)) { seen[part[1]] = 1; periods[++count] = part[1] } \
	      printf "%-6s %5s", part[1], part[2]; \
	      for (phase = 1; phase <= 3; phase++) { key = run SUBSEP phase; \
	        printf " | %-4s %-26s %-7s", settled[key], key in left ? left[key] : "-", key in never ? never[key] : "-"; \
	        if (rank(settled[key]) > (phase == 3 ? 0 : bound)) missed[part[1], phase] = missed[part[1], phase] " " part[2]; \
	        if (!((part[1], phase) in worst) || rank(settled[key]) > rank(worst[part[1], phase])) { \
	          worst[part[1], phase] = settled[key]; worst_frame[part[1], phase] = part[2] } } \
	      printf "\n" } \
	    for (i = 1; i <= count; i++) for (phase = 1; phase <= 3; phase++) { \
	      printf "clk %s ns, phase %d: worst step frame %s, all channels in the band from block %s; checked from block %d: %s\n", \
	        periods[i], phase, worst_frame[periods[i], phase], worst[periods[i], phase], phase == 3 ? 0 : bound, \
	        (periods[i], phase) in missed ? "missed at step frames" missed[periods[i], phase] : "holds at every step frame" } \
	    exit (bad > 0) }' $(SWEEP)/settling/lines.txt > $(SWEEP)/settling/table.txt; status=$$?; \
	  cat $(SWEEP)/settling/table.txt; grep " FAIL " $(SWEEP)/settling/results.txt; exit $$status

# SETTLING CASES AGAINST THE STEP
# The twelve-tone case with the step on each channel, up and down, at several frames of block 2,
# the same with the step in later blocks (STEP_LATE_BLOCKS), and every case of STEP_CASES at
# several enable cycles and halving delays. A run meets its bound when all eight channels stay
# within one row of their mismatch row from block STEP_BOUND on, and from STEP_AFTER blocks after
# the step's block if that is later, and no channel leaves the band of row 4 from block
# STEP_BOUND up to the step's block. A run without its 8 SETTLE lines, or with one that does not
# parse, fails.
STEP_PERIODS ?= 10.0 13.33
STEP_CHANNELS ?= 1 2 3 4 5 6 7
STEP_ROWS ?= 2 -2
STEP_FRAMES ?= 0 512 1024 1536 2189 2560 3072 3500 4095
STEP_LATE_BLOCKS ?= 6 10 16 24
STEP_LATE_CHANNELS ?= 1 4 7
STEP_LATE_FRAMES ?= 0 2189
STEP_ENABLE_DELAYS ?= 0 1 2 3 257 1031 2053 3079
STEP_HALVING_DELAYS ?= 0 211 1500
STEP_CASES ?= single_tone twelve_tones low_tone_a low_tone_b two_tones_a two_tones_b two_tones_c
STEP_BLOCKS ?= 26
STEP_BOUND ?= 14
STEP_AFTER ?= 10
STEP_REPORT ?= +settle_report=1
STEP_OPTIONS = +test=settling $(STEP_REPORT) +settling_blocks=$(STEP_BLOCKS) +settle_from=$(STEP_BOUND)

bench-steps: $(SWEEP_FILES)
	@mkdir -p $(SWEEP)/steps
	@step_run() { echo "$$1@twelve_tones,b$$2,c$$3,$$4,f$$5 $(STEP_OPTIONS) +settling_case=twelve_tones +case_step_block=$$2 +case_step_channel=$$3 +case_step_rows=$$4 +case_step_frame=$$5 +period_ns=$$1"; }; \
	  for period in $(STEP_PERIODS); do \
	  for channel in $(STEP_CHANNELS); do for rows in $(STEP_ROWS); do for frame in $(STEP_FRAMES); do \
	    step_run $$period 2 $$channel $$rows $$frame; \
	  done; done; done; \
	  for case in $(STEP_CASES); do for enable in $(STEP_ENABLE_DELAYS); do for halving in $(STEP_HALVING_DELAYS); do \
	    echo "$$period@$$case,e$$enable,h$$halving $(STEP_OPTIONS) +settling_case=$$case +enable_delay=$$enable +halving_delay=$$halving +period_ns=$$period"; \
	  done; done; done; \
	  for block in $(STEP_LATE_BLOCKS); do for channel in $(STEP_LATE_CHANNELS); do for rows in $(STEP_ROWS); do for frame in $(STEP_LATE_FRAMES); do \
	    step_run $$period $$block $$channel $$rows $$frame; \
	  done; done; done; done; done > $(SWEEP)/steps/runs.txt
	@$(call run_sweep,$(SWEEP)/steps/runs.txt,$(SWEEP)/steps)
	@cut -d ' ' -f 1 $(SWEEP)/steps/runs.txt > $(SWEEP)/steps/names.txt
	@for log in $(SWEEP)/steps/logs/*.log; do name=$$(basename $$log .log); \
	  grep "^SETTLE " $$log | sed "s/^SETTLE /run=$$name /"; done > $(SWEEP)/steps/lines.txt
	@awk -v bound=$(STEP_BOUND) -v after=$(STEP_AFTER) -v results=$(SWEEP)/steps/results.txt -v names=$(SWEEP)/steps/names.txt ' \
	  function rank(block) { return block == "none" ? 1000 : block + 0 } \
	  BEGIN { while ((getline line < results) > 0) { split(line, field, " "); outcome[field[1]] = field[2] } } \
	  { split("", value); for (i = 1; i <= NF; i++) { split($$i, pair, "="); value[pair[1]] = pair[2] } \
	    if (!(value["case"] ~ /^(single_tone|twelve_tones|low_tone_a|low_tone_b|two_tones_a|two_tones_b|two_tones_c)$$/ && value["channel"] ~ /^[0-7]$$/ && value["settled_from"] ~ /^([0-9]+|none)$$/ && \
	      value["expected_row"] ~ /^[0-7]$$/ && value["exits"] ~ /^[0-9]+$$/ && value["step_block"] ~ /^([0-9]+|none)$$/ && \
	      value["after_step"] ~ /^([0-9]+|none)$$/ && value["pre_out"] ~ /^[0-9]+$$/)) { print "unparsed: " $$0; bad++; next } \
	    run = value["run"]; lines[run]++; kind[run] = value["case"]; block[run] = value["step_block"]; early[run] += value["pre_out"]; \
	    if (!(run in settled) || rank(value["settled_from"]) > rank(settled[run])) { \
	      settled[run] = value["settled_from"]; lag[run] = value["after_step"]; slowest[run] = value["channel"] } } \
	  END { printf "%-6s %-32s %8s %6s %8s %6s\n", "period", "run", "settled", "after", "channel", "before"; \
	    while ((getline run < names) > 0) { split(run, part, "@"); \
	      if (outcome[run] != "PASS" || lines[run] != 8) { printf "no result: %s %s (%s, %d SETTLE lines)\n", part[1], part[2], outcome[run], lines[run]; bad++; continue } \
	      limit = block[run] != "none" && block[run] + after > bound ? block[run] + after : bound; \
	      printf "%-6s %-32s %8s %6s %8s %6d\n", part[1], part[2], settled[run], lag[run], slowest[run], early[run]; \
	      group = part[1] SUBSEP kind[run] SUBSEP block[run]; \
	      if (!(group in runs)) { groups[++count] = group; limits[group] = limit } \
	      runs[group]++; \
	      if (runs[group] == 1 || rank(settled[run]) > rank(worst[group])) { worst[group] = settled[run]; worst_lag[group] = lag[run]; worst_run[group] = part[2] } \
	      if (rank(settled[run]) > limit) { missed[group]++; late++ } \
	      if (early[run] > 0) { before[group]++; late++ } } \
	    for (i = 1; i <= count; i++) { group = groups[i]; split(group, key, SUBSEP); \
	      printf "clk %s ns, %s%s: %d runs, worst all channels in the band from block %s%s (%s); bound block %d: %s%s\n", \
	        key[1], key[2], key[3] == "none" ? "" : ", step in block " key[3], runs[group], worst[group], \
	        key[3] == "none" ? "" : ", " worst_lag[group] " blocks after the step", worst_run[group], limits[group], \
	        group in missed ? missed[group] " runs missed it" : "met by every run", \
	        group in before ? ", " before[group] " runs out of the band before the step" : "" } \
	    if (bad > 0) printf "runs without a result: %d\n", bad; \
	    exit (bad > 0 || late > 0) }' $(SWEEP)/steps/lines.txt > $(SWEEP)/steps/table.txt; status=$$?; \
	  grep -v "^[0-9]" $(SWEEP)/steps/table.txt | tail -n +2; grep " FAIL " $(SWEEP)/steps/results.txt; \
	  echo "full table: $(SWEEP)/steps/table.txt"; exit $$status

# FAULT CASES
# A step frame outside the block must fail bench-periods, measuring runs without their SETTLE
# lines must fail bench-settling and bench-steps, and bench-steps must fail runs that settle
# after a bound of block 2 (the two low tones among them, which settle from block 3), and a step
# in block 16 that settles after block 18. The bench's own
# check of a step in block 16 must fail from 2 blocks after the step and pass from 10.
bench-sweep-fault:
	@mkdir -p $(SWEEP)/fault
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/periods SWEEP_PERIODS=13.33 \
	  SWEEP_BLOCKS_PERIOD= SWEEP_PLUSARGS="+test=epoch;+test=bandwidth +step_frame=4096" bench-periods > $(SWEEP)/fault/periods.txt 2>&1; \
	  then cat $(SWEEP)/fault/periods.txt; echo "FAIL bench-periods passed a failing run"; exit 1; fi
	@cat $(SWEEP)/fault/periods.txt
	@grep -q "^test=bandwidth,step_frame=4096@13.33 FAIL" $(SWEEP)/fault/periods/periods/results.txt && \
	  grep -q "^test=epoch@13.33 PASS" $(SWEEP)/fault/periods/periods/results.txt || \
	  { echo "FAIL bench-periods did not fail the run with the step frame outside the block"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/settling SWEEP_SETTLE_PERIODS=13.33 \
	  SWEEP_STEP_FRAMES=616 SETTLE_REPORT= bench-settling > $(SWEEP)/fault/settling.txt 2>&1; \
	  then cat $(SWEEP)/fault/settling.txt; echo "FAIL bench-settling passed runs without SETTLE lines"; exit 1; fi
	@cat $(SWEEP)/fault/settling.txt
	@grep -q "no result (PASS, 0 SETTLE lines)" $(SWEEP)/fault/settling.txt || \
	  { echo "FAIL bench-settling did not report the missing SETTLE lines"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/steps STEP_PERIODS=13.33 \
	  STEP_CHANNELS=1 STEP_ROWS=2 STEP_FRAMES=1024 STEP_ENABLE_DELAYS=0 STEP_HALVING_DELAYS=0 STEP_LATE_BLOCKS= STEP_BOUND=2 STEP_AFTER=0 \
	  bench-steps > $(SWEEP)/fault/steps.txt 2>&1; \
	  then cat $(SWEEP)/fault/steps.txt; echo "FAIL bench-steps passed runs that settle after its bound"; exit 1; fi
	@cat $(SWEEP)/fault/steps.txt
	@grep -q "twelve_tones, step in block 2: 2 runs, .*: 2 runs missed it" $(SWEEP)/fault/steps.txt && \
	  grep -q "low_tone_a: 1 runs, .*bound block 2: 1 runs missed it" $(SWEEP)/fault/steps.txt && \
	  grep -q "low_tone_b: 1 runs, .*bound block 2: 1 runs missed it" $(SWEEP)/fault/steps.txt || \
	  { echo "FAIL bench-steps did not report the runs that settle after block 2"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/steps_silent STEP_PERIODS=13.33 \
	  STEP_CHANNELS=1 STEP_ROWS=2 STEP_FRAMES=1024 STEP_ENABLE_DELAYS= STEP_HALVING_DELAYS= STEP_LATE_BLOCKS= STEP_REPORT= \
	  bench-steps > $(SWEEP)/fault/steps_silent.txt 2>&1; \
	  then cat $(SWEEP)/fault/steps_silent.txt; echo "FAIL bench-steps passed a run without SETTLE lines"; exit 1; fi
	@cat $(SWEEP)/fault/steps_silent.txt
	@grep -q "no result: 13.33 twelve_tones,b2,c1,2,f1024 (PASS, 0 SETTLE lines)" $(SWEEP)/fault/steps_silent.txt || \
	  { echo "FAIL bench-steps did not report the missing SETTLE lines"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/steps_late STEP_PERIODS=13.33 \
	  STEP_CHANNELS= STEP_ENABLE_DELAYS= STEP_HALVING_DELAYS= STEP_LATE_BLOCKS=16 STEP_LATE_CHANNELS=1 STEP_ROWS=2 STEP_LATE_FRAMES=2189 STEP_AFTER=2 \
	  bench-steps > $(SWEEP)/fault/steps_late.txt 2>&1; \
	  then cat $(SWEEP)/fault/steps_late.txt; echo "FAIL bench-steps passed a step in block 16 that settles after block 18"; exit 1; fi
	@cat $(SWEEP)/fault/steps_late.txt
	@grep -q "twelve_tones, step in block 16: 1 runs, .*bound block 18: 1 runs missed it" $(SWEEP)/fault/steps_late.txt || \
	  { echo "FAIL bench-steps did not report the step in block 16 that settles after block 18"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/case_late SWEEP_PERIODS=13.33 SWEEP_BLOCKS_PERIOD= \
	  SWEEP_PLUSARGS="+test=settling +settling_case=twelve_tones +case_step_block=16 +case_step_frame=2189;+test=settling +settling_case=twelve_tones +case_step_block=16 +case_step_frame=2189 +case_settle_after=2" \
	  bench-periods > $(SWEEP)/fault/case_late.txt 2>&1; \
	  then cat $(SWEEP)/fault/case_late.txt; echo "FAIL the bench passed a step in block 16 checked from block 18"; exit 1; fi
	@cat $(SWEEP)/fault/case_late.txt
	@grep -q "^test=settling,settling_case=twelve_tones,case_step_block=16,case_step_frame=2189@13.33 PASS" $(SWEEP)/fault/case_late/periods/results.txt && \
	  grep -q "^test=settling,settling_case=twelve_tones,case_step_block=16,case_step_frame=2189,case_settle_after=2@13.33 FAIL.*block 18 channel 1 bandwidth estimate" \
	  $(SWEEP)/fault/case_late/periods/results.txt || \
	  { echo "FAIL the bench did not fail the step in block 16 at block 18 alone"; exit 1; }
	@echo "PASS the sweeps fail on a failing run and on a run without its results"

# SNAPSHOT ASSERTION
# The assertion on the two-cycle path from the snapshot to the estimates must stay silent on
# test=limits and report the extra snapshot load that +snapshot_fault forces in the cycle before
# the first update.
SNAPSHOT_FAULT_LOG = $(SWEEP)/fault/snapshot/periods/logs/test=limits,snapshot_fault@13.33.log

bench-snapshot-fault:
	@mkdir -p $(SWEEP)/fault
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) SWEEP=$(SWEEP)/fault/snapshot SWEEP_PERIODS=13.33 \
	  SWEEP_BLOCKS_PERIOD= SWEEP_PLUSARGS="+test=limits;+test=limits +snapshot_fault" bench-periods > $(SWEEP)/fault/snapshot.txt 2>&1; \
	  then cat $(SWEEP)/fault/snapshot.txt; echo "FAIL bench-periods passed the extra snapshot load"; exit 1; fi
	@cat $(SWEEP)/fault/snapshot.txt
	@grep -q "^test=limits@13.33 PASS" $(SWEEP)/fault/snapshot/periods/results.txt && \
	  grep -q "^test=limits,snapshot_fault@13.33 FAIL" $(SWEEP)/fault/snapshot/periods/results.txt && \
	  grep -q "snapshot loaded in the cycle before an update" "$(SNAPSHOT_FAULT_LOG)" || \
	  { echo "FAIL the snapshot assertion did not report the extra snapshot load"; exit 1; }
	@echo "PASS $$(grep -m 1 -o "snapshot loaded in the cycle before an update" "$(SNAPSHOT_FAULT_LOG)")"
