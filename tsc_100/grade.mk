# SPEED GRADE tsc_100
# clk at 10.0 ns at ss, in the base's die with the base's pins, so the grade replaces tsc in
# the top level without a change to the top's floorplan. Its settings are its own: every
# released setting and script stays as it is, so that tsc, tsc_m1 and tsc_eco rebuild unchanged.
BASE_BUILD := build/tsc
BASE_RESULTS := $(BASE_BUILD)/orfs/results/sky130hd/tsc/base
GRADE_RTL := $(sort $(wildcard tsc_100/rtl/*.sv))
FLOW_CONFIG := tsc_100/flow/config.mk

# SYNTHESIS
# The grade's synthesis settings and margins are in its own script, tools/synth_tsc_100.tcl.
SYNTH_SCRIPT := tools/synth_tsc_100.tcl

# OUTLINE AND PINS
OUTLINE_FROM := $(BASE_BUILD)/outline.mk
GRADE_FLOORPLAN_INPUTS := $(FLOW_CONFIG)
GRADE_PLACE_INPUTS := $(BUILD)/base_pins.txt tsc_100/flow/pins.tcl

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
