# SPEED GRADE tsc_100
# clk at 10.0 ns at ss, in the base's die with the base's pins, so the grade replaces tsc in
# the top level without a change to the top's floorplan. Its settings are its own: every
# released setting and script stays as it is, so that tsc, tsc_m1 and tsc_eco rebuild unchanged.
BASE_BUILD := build/tsc
BASE_RESULTS := $(BASE_BUILD)/orfs/results/sky130hd/tsc/base
GRADE_RTL := $(sort $(wildcard tsc_100/rtl/*.sv))
FLOW_CONFIG := tsc_100/flow/config.mk

# SYNTHESIS
# The grade's synthesis settings are in its own script, tools/synth_tsc_100.tcl. Synthesis sees
# 0.6 ns more setup uncertainty on clk than the layout: on the first placed trial, paths that
# synthesis had met by its estimate missed by up to 0.45 ns once placed (a ripple of full
# adders in the slope differences).
SYNTH_SCRIPT := tools/synth_tsc_100.tcl
SYNTH_CLK_UNCERTAINTY := 1.0
SYNTH_CONSTRAINTS := $(BUILD)/synth_constraints.sdc

$(SYNTH_CONSTRAINTS): $(SDC) tsc_100/grade.mk
	@mkdir -p $(@D)
	{ cat $(SDC); echo "set_clock_uncertainty -setup $(SYNTH_CLK_UNCERTAINTY) [get_clocks clk]"; } > $@

# OUTLINE AND PINS
OUTLINE_FROM := $(BASE_BUILD)/outline.mk
GRADE_FLOORPLAN_INPUTS := $(FLOW_CONFIG)
GRADE_PLACE_INPUTS := $(BUILD)/base_pins.txt tsc_100/flow/pins.tcl
GRADE_ROUTE_INPUTS :=

$(BASE_BUILD)/outline.mk $(BASE_BUILD)/place.def: FORCE
	$(MAKE) --no-print-directory CONFIG=tsc $@

$(BUILD)/base_pins.txt: $(BASE_BUILD)/place.def tsc_100/flow/pins_dump.tcl
	@mkdir -p $(@D)
	PINS_DB=$(BASE_RESULTS)/3_place.odb PINS_OUT=$@.new $(PNR_RUN) -log $(BUILD)/base_pins.log tsc_100/flow/pins_dump.tcl > /dev/null
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# TRIAL OF THE METAL-ONLY BW_HOLD CHANGE
# The patch of tsc_m1 made on the routed grade (make CONFIG=tsc_100 m1-gds m1-paths), to show
# that the grade keeps the margin that the change needs. The trial is not a released revision.
M1_BUILD := build/tsc_100_m1
# On the second routed trial the search with the base's 40 candidate nets found no cut for
# channel 3, and 120 found one for every channel.
M1_REGION_CANDIDATES := 120
# In the grade the CONTROL decode and the BW_HOLD flop stand 400 to 1,000 um from the LMS
# comparisons and the response FIFO, and a single spare buffer on such a net reached 1.1 ns
# of slew at ss (run 67). A new net longer than 450 um gets spare buffers along the way.
M1_CHAIN_LENGTH := 450

# PATCH-POINT MARGIN
# The post-route repair gives bit 1 of the response FIFO's words, where the patch merges the
# CONTROL read value, and the bandwidth estimates, whose select logic reads the rise and fall
# conditions that the patch gates, the patch-point margin and 0.1 ns more for the difference
# between its extraction and the check's (tsc_100/flow/margin_repair.tcl). On the routed grade
# of release 1.3 the response path kept 0.421 ns, a table SRAM's falling-edge read through a
# NAND4 of the smallest size into four enable flops, whose setup took 0.99 ns at its 0.36 ns
# slew. With the new bandwidth rule the conditions kept 0.392 ns.
REPAIR_MARGIN_TCL := tsc_100/flow/margin_repair.tcl
REPAIR_MARGIN_PINS := u_resp_fifo.storage\[*\]\[1\]*/CLK u_lms.bw_est\[*\]*/CLK
REPAIR_UNCERTAINTY := 0.4
REPAIR_MARGIN := 0.7

# SETUP MARGIN AT THE PATCH POINTS
# At least 0.6 ns of setup slack at ss through every net that the patch cuts or extends, on
# the routed grade. The fault case times the same points against a clk period 1 ns shorter,
# which must fail.
POINTS_MARGIN := 0.6
POINTS_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define points_slack
POINTS_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" POINTS_DB=$(RESULTS)/6_final.odb POINTS_SDC=$(1) POINTS_TCL=$(M1_BUILD)/points.tcl \
  POINTS_PLATFORM=$(FLOW_HOME)/platforms/sky130hd POINTS_RULES=$(POINTS_RULES) POINTS_MARGIN=$(POINTS_MARGIN) \
  POINTS_REPORT=$(2) $(PNR_RUN) -log $(2:.txt=.log) eco/points_slack.tcl > /dev/null
endef

.PHONY: check-patch-points check-patch-points-fault
check-patch-points: $(M1_BUILD)/points.json
	@mkdir -p $(CHECKS)/points
	@$(call points_slack,$(SDC),$(CHECKS)/points/slack.txt) || { tail -5 $(CHECKS)/points/slack.log; exit 1; }
	@cat $(CHECKS)/points/slack.txt; grep -q "^PASS" $(CHECKS)/points/slack.txt

check-patch-points-fault: $(M1_BUILD)/points.json
	@mkdir -p $(CHECKS)/points_fault
	@sed 's/create_clock -name clk -period 10.0 /create_clock -name clk -period 9.0 /' $(SDC) > $(CHECKS)/points_fault/func.sdc
	@grep -q "period 9.0 " $(CHECKS)/points_fault/func.sdc || { echo "FAIL no shorter clk period was made"; exit 1; }
	@$(call points_slack,$(CHECKS)/points_fault/func.sdc,$(CHECKS)/points_fault/slack.txt) || \
	  { tail -5 $(CHECKS)/points_fault/slack.log; exit 1; }
	@tail -1 $(CHECKS)/points_fault/slack.txt
	@grep -q "^FAIL" $(CHECKS)/points_fault/slack.txt || { echo "FAIL the patch-point check passed a clk period 1 ns shorter"; exit 1; }
	@echo "PASS the patch-point check fails at a clk period 1 ns shorter"

# OWN CHECKS
# The clock, scan, four-state and two-state checks of the base, on the grade's layout and at
# its clk period.
CHECKS := build/checks-100
FUNC_SDC := constraints/tsc_100_func.sdc
CHECK_PERIOD_NS := 10.0

# PICTURE
PICTURE_FILE := runs/tsc_100_layout.png
