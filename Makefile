# CONFIGURATION
# make builds the base, tsc. CONFIG=tsc_100 builds the 100 MHz speed grade from the settings,
# RTL and flow hooks of its own folder (tsc_100/grade.mk), into build/tsc_100.
DESIGN := tsc
CONFIG ?= tsc
BUILD := build/$(CONFIG)
TAPS ?= 3
SDC ?= constraints/$(CONFIG)_func.sdc
SYNTH ?= $(BUILD)/synth
ifneq ($(CONFIG),tsc)
include $(CONFIG)/grade.mk
endif
FLOW_CONFIG ?= flow/config.mk

include tools/flow.mk
-include tools/checks.mk
-include tools/views.mk
include tools/bench_sweep.mk
-include scripts/views_check.mk
-include scripts/masks.mk
include eco/m1.mk
include eco/eco.mk

.DEFAULT_GOAL := place
.PHONY: layout-digests check-released check-released-fault synth floorplan place cts route repair gds picture spare-map equivalence equivalence-routed early check-floorplan check-floorplan-fault check-spares check-spares-fault checks ci signoff clean FORCE

# KIT
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# A grade's own file of a unit replaces the base's file of the same name.
RTL := $(filter-out $(addprefix rtl/,$(notdir $(GRADE_RTL))),$(sort $(wildcard rtl/*.sv))) $(GRADE_RTL)

# CONTENT STAMPS
# A stamp lists the hash of each input, by its path in the checkout (files outside it by
# name alone), and the settings in $(2). It is written again only when that list changes, and
# then $(3), the output that it guards, is removed, so that a stage that failed or was
# stopped runs again. An unchanged stamp is dated back to 1970 and never looks newer than
# its output, so a checkout at another path or a build folder copied without its file times
# reruns no stage.
STAMPS := $(BUILD)/stamps
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.sums || { rm -f $@.sums; exit 1; }
@{ echo '$(2)'; sed 's|  $(CURDIR)/|  |; s|  /.*/|  |' $@.sums; } > $@.new && rm -f $@.sums
@if cmp -s $@.new $@; then rm -f $@.new; touch -d @0 $@; else \
  echo "$(@F): inputs changed: $$(cat $@ 2>/dev/null | diff - $@.new | sed -n 's/^> [0-9a-f]*  //p' | tr '\n' ' ')"; \
  mv $@.new $@; rm -f $(3); fi
endef

# SRAM VIEWS
# Run-time copies: input pins get an antenna gate area, and the 0.04 ns slew limit on the
# address and mask pins, which no cell meets, is taken out.
VIEWS := $(BUILD)/views
SRAM_LEFS := $(SRAMS:%=$(VIEWS)/%.lef)
SRAM_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C.lib)
SRAM_FAST_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C_fast.lib)
SRAM_TYPICAL_LIBS := $(SRAMS:%=$(VIEWS)/%_TT_1p8V_25C_typical.lib)

$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(VIEWS)/%.lib: $(SRAM_KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The fast corner reads the same typical view under a library name of its own, since a
# second library of one name is not read; so does the typical corner of the post-route
# repair stage.
$(VIEWS)/%_fast.lib: $(VIEWS)/%.lib
	sed '1s/_lib *)/_fast_lib)/' $< > $@

$(VIEWS)/%_typical.lib: $(VIEWS)/%.lib
	sed '1s/_lib *)/_typical_lib)/' $< > $@

# SYNTHESIS
SYNTH_STAMP := $(STAMPS)/$(notdir $(SYNTH)).sha

$(SYNTH_STAMP): $(SRAM_LEFS) $(SRAM_LIBS) $(SYNTH_CONSTRAINTS) FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_CONSTRAINTS) $(filter-out tools/synth.tcl,$(SYNTH_SCRIPT)) tools/synth.tcl $(SRAM_LEFS) $(SRAM_LIBS),TAPS=$(TAPS),$(SYNTH)/tsc.v)

$(SYNTH)/tsc.v: $(SYNTH_STAMP)
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(call run_synthesis,$(SYNTH))
	printf "%-28s %8s %8s\n" unit cells flops > $(SYNTH)/unit_counts.txt
	awk '$$1 ~ /^sky130_/ { name = $$2; sub(/^\\/, "", name); split(name, path, "."); \
	  unit = (name ~ /\./) ? path[1] : "(top)"; cells[unit]++; total++; \
	  if ($$1 ~ /__(s?e?df|dl)[a-z]*_[0-9]/) { flops[unit]++; all_flops++ } } \
	  END { for (unit in cells) printf "%-28s %8d %8d\n", unit, cells[unit], flops[unit]; \
	  printf "%-28s %8d %8d\n", "total", total, all_flops }' $(SYNTH)/tsc.v | sort -k1,1 >> $(SYNTH)/unit_counts.txt
	@grep -i "cells\|area" $(SYNTH)/results.txt | head -5

synth: $(SYNTH)/tsc.v

# OUTLINE
# The outline froze with the limits at RTL freeze: flow/outline.mk holds what flow/outline.tcl
# gave for that netlist at 45% utilization. A grade that replaces the base in the top level
# takes the base's outline (OUTLINE_FROM). outline-estimate writes the outline that the present
# netlist would get, to build/.../outline_estimate.mk, without using it.
OUTLINE_FROM ?= flow/outline.mk
$(BUILD)/outline.mk: $(OUTLINE_FROM)
	@mkdir -p $(@D)
	cp $< $@
	@head -1 $@

.PHONY: outline-estimate
outline-estimate: $(SYNTH)/tsc.v flow/outline.tcl $(SRAM_LEFS)
	OUTLINE_NETLIST=$(SYNTH)/tsc.v OUTLINE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" OUTLINE_OUT=$(BUILD)/outline_estimate.mk \
	  $(PNR_RUN) -log $(BUILD)/outline.log flow/outline.tcl > /dev/null
	@cat $(BUILD)/outline_estimate.mk

# LAYOUT
# The layout flow runs stage by stage; each stage is rerun only when its stamp changes, and
# leaves its database and a DEF.
ORFS_WORK := $(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/sky130hd/$(DESIGN)/base
REPORTS := $(ORFS_WORK)/reports/sky130hd/$(DESIGN)/base
LOGS := $(ORFS_WORK)/logs/sky130hd/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(THREADS) $(ORFS_TOOL_VARS) \
  TSC_NETLIST=$(abspath $(SYNTH)/tsc.v) TSC_SDC=$(abspath $(SDC)) TSC_VIEWS=$(abspath $(VIEWS)) \
  TSC_OUTLINE=$(abspath $(BUILD)/outline.mk) TSC_SYNC_LIST=$(abspath $(SYNTH)/synchronizers.txt)

define write_def
DEF_IN=$(RESULTS)/$(1) DEF_OUT=$(2) $(PNR_RUN) -log $(2:.def=.def.log) flow/write_def.tcl > /dev/null
endef

COMMON := $(FLOW_CONFIG) $(SDC) $(SRAM_LEFS) $(SRAM_LIBS) $(SRAM_FAST_LIBS)

$(STAMPS)/floorplan.sha: $(SYNTH)/tsc.v $(BUILD)/outline.mk $(SRAM_FAST_LIBS) FORCE
	$(call stamp,$(COMMON) $(SYNTH)/tsc.v $(SYNTH)/synchronizers.txt $(BUILD)/outline.mk flow/floorplan.mk \
	  flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl $(GRADE_FLOORPLAN_INPUTS),,$(BUILD)/floorplan.def)

$(BUILD)/floorplan.def: $(STAMPS)/floorplan.sha
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call write_def,2_floorplan.odb,$@)

$(STAMPS)/place.sha: $(BUILD)/floorplan.def $(GRADE_PLACE_INPUTS) FORCE
	$(call stamp,$(COMMON) $(BUILD)/floorplan.def flow/place.mk flow/pins.tcl flow/scan_stitch.tcl \
	  flow/padding.tcl flow/detail_place_pre.tcl flow/spares.tcl flow/global_place_skip_io_post.tcl flow/global_place_post.tcl \
	  flow/scan_splice.tcl $(GRADE_PLACE_INPUTS),,$(BUILD)/place.def)

$(BUILD)/place.def: $(STAMPS)/place.sha
	$(ORFS) do-place
	$(call write_def,3_place.odb,$@)

# The placed design fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
$(BUILD)/place_check.txt: $(BUILD)/place.def flow/check_place.tcl
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(SDC) CHECK_OUT=$@.new CHECK_PATHS=$(BUILD)/place_paths.txt \
	  CHECK_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" CHECK_FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIBS)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(PNR_RUN) -log $(BUILD)/place_check.log flow/check_place.tcl > /dev/null || \
	  { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(STAMPS)/cts.sha: $(BUILD)/place.def $(GRADE_CTS_INPUTS) FORCE
	$(call stamp,$(COMMON) $(BUILD)/place.def flow/cts.mk flow/cts_pre.tcl flow/clock_tree.tcl flow/clock_srams.tcl \
	  flow/cts_post.tcl flow/padding.tcl $(GRADE_CTS_INPUTS),$(ORFS_CTS_ARGS) $(THREADS),$(BUILD)/cts.def)

$(BUILD)/cts.def: $(STAMPS)/cts.sha
	$(ORFS) do-cts
	$(call write_def,4_cts.odb,$@)

$(STAMPS)/route.sha: $(BUILD)/cts.def $(GRADE_ROUTE_INPUTS) FORCE
	$(call stamp,$(COMMON) $(BUILD)/cts.def flow/route.mk flow/global_route.tcl flow/global_route_post.tcl \
	  flow/clock_prebalance.tcl flow/clock_balance.tcl flow/clock_delay.tcl flow/antennas.tcl $(GRADE_ROUTE_INPUTS),,$(BUILD)/route.def)

# The router's own result is 5_3_fillcell.odb; the post-route repair stage writes 5_route.odb
# from it.
$(BUILD)/route.def: $(STAMPS)/route.sha
	$(ORFS) do-route
	$(call write_def,5_3_fillcell.odb,$@)

# POST-ROUTE REPAIR
# Clock-pin slew at the typical corner, clk skew and data slew at the slow corner, mended on
# the routed database (flow/post_route_repair.tcl); the report lists every pin over a target
# before and after. The skew window leaves 0.1 ns of the 0.6 ns limit, a delayed branch
# stays 60 ps under the latest sink, and the branches within 60 ps of the latest sink are
# first pulled in where a faster balance cell allows.
REPAIR_CLOCK_SLEW := 0.14
REPAIR_DATA_SLEW := 0.72
REPAIR_SKEW_WINDOW := 0.5
REPAIR_LATE_GUARD := 0.06
REPAIR_PULL_BAND := 0.06
REPAIR_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
# A configuration may name its own margin repair (REPAIR_MARGIN_TCL) and its settings.
REPAIR_MARGIN_ENV = $(if $(REPAIR_MARGIN_TCL),REPAIR_MARGIN_TCL=$(REPAIR_MARGIN_TCL) REPAIR_MARGIN_PINS='$(REPAIR_MARGIN_PINS)' \
  REPAIR_UNCERTAINTY=$(REPAIR_UNCERTAINTY) REPAIR_MARGIN=$(REPAIR_MARGIN))
$(STAMPS)/repair.sha: $(BUILD)/route.def $(SRAM_TYPICAL_LIBS) FORCE
	$(call stamp,$(COMMON) $(SRAM_TYPICAL_LIBS) $(BUILD)/route.def flow/post_route_repair.tcl flow/clock_delay.tcl $(foreach rules,max nom min,$(call REPAIR_RULES,$(rules))) $(REPAIR_MARGIN_TCL),$(REPAIR_CLOCK_SLEW) $(REPAIR_DATA_SLEW) $(REPAIR_SKEW_WINDOW) $(REPAIR_LATE_GUARD) $(REPAIR_PULL_BAND) $(REPAIR_MARGIN_PINS) $(REPAIR_UNCERTAINTY) $(REPAIR_MARGIN),$(BUILD)/repair.def)

$(BUILD)/repair.def: $(STAMPS)/repair.sha
	REPAIR_DB_IN=$(RESULTS)/5_3_fillcell.odb REPAIR_DB_OUT=$(RESULTS)/5_route.odb REPAIR_SDC=$(SDC) \
	  REPAIR_PLATFORM=$(FLOW_HOME)/platforms/sky130hd REPAIR_RULES_MAX=$(call REPAIR_RULES,max) \
	  REPAIR_RULES_NOM=$(call REPAIR_RULES,nom) REPAIR_RULES_MIN=$(call REPAIR_RULES,min) REPAIR_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
	  REPAIR_TYPICAL_LIBS="$(TYPICAL_LIB) $(SRAM_TYPICAL_LIBS)" REPAIR_FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIBS)" \
	  REPAIR_CLOCK_SLEW=$(REPAIR_CLOCK_SLEW) REPAIR_DATA_SLEW=$(REPAIR_DATA_SLEW) REPAIR_SKEW_WINDOW=$(REPAIR_SKEW_WINDOW) REPAIR_LATE_GUARD=$(REPAIR_LATE_GUARD) REPAIR_PULL_BAND=$(REPAIR_PULL_BAND) REPAIR_FLOW_DIR=flow REPAIR_REPORT=$(BUILD)/repair.txt \
	  REPAIR_FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  $(REPAIR_MARGIN_ENV) $(PNR_RUN) -log $(BUILD)/repair.log flow/post_route_repair.tcl > /dev/null || { tail -20 $(BUILD)/repair.log; exit 1; }
	$(call write_def,5_route.odb,$@)
	@cat $(BUILD)/repair.txt

$(STAMPS)/final.sha: $(BUILD)/repair.def FORCE
	$(call stamp,$(COMMON) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,,$(BUILD)/final.def)

$(BUILD)/final.def: $(STAMPS)/final.sha
	$(ORFS) do-finish do-gds
	$(call write_def,6_final.odb,$@)
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v
	cp $(RESULTS)/6_final.sdc $(BUILD)/final.sdc

floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/place.def $(BUILD)/place_check.txt
cts: $(BUILD)/cts.def
route: $(BUILD)/route.def
repair: $(BUILD)/repair.def
gds: $(BUILD)/final.def

# FLOORPLAN CHECK
# A fault case may bring its own start database and flow settings beside its DEF.
floorplan_check = FLOORPLAN_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" FLOORPLAN_CONFIG=$(2) \
  FLOORPLAN_PENDING=$(wildcard signoff/pending) FLOORPLAN_START_DEF=$(1) openroad -exit -no_init scripts/check_floorplan.tcl
FLOORPLAN_FAULTS := rotated_macro:macros/orientation pin_on_east:pins/sides pin_on_met5:pins/layers \
  top_layer_met5:settings/MAX_ROUTING_LAYER low_utilization:utilization
FAULTS := $(BUILD)/floorplan_fault
check-floorplan: $(BUILD)/place.def
	@FLOORPLAN_DEF=$(BUILD)/place.def $(call floorplan_check,$(BUILD)/floorplan.def,$(FLOW_CONFIG)) > $(BUILD)/floorplan_check.txt 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL\|^OPEN\|^FLOORPLAN\|^Error" $(BUILD)/floorplan_check.txt; exit $$status
check-floorplan-fault: $(BUILD)/place.def
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@FAULT_DEF=$(BUILD)/place.def FAULT_OUT=$(FAULTS) FAULT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  openroad -exit -no_init tests/cases/floorplan_fault.tcl > $(FAULTS)/faults.log 2>&1 || { tail -5 $(FAULTS)/faults.log; exit 1; }
	@for fault in $(FLOORPLAN_FAULTS); do case=$${fault%%:*}; item=$${fault#*:}; \
	  def=$(BUILD)/place.def; start=$(BUILD)/floorplan.def; config=$(FLOW_CONFIG); \
	  if [ -f $(FAULTS)/$$case.def ]; then def=$(FAULTS)/$$case.def; fi; \
	  if [ -f $(FAULTS)/$$case.start.def ]; then start=$(FAULTS)/$$case.start.def; fi; \
	  if [ -f $(FAULTS)/$$case/config.mk ]; then config=$(FAULTS)/$$case/config.mk; fi; \
	  if FLOORPLAN_DEF=$$def $(call floorplan_check,$$start,$$config) > $(FAULTS)/$$case.txt 2>&1; then echo "FAIL $$case: passed"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $(FAULTS)/$$case.txt || { echo "FAIL $$case: $$item did not fail"; exit 1; }; \
	  echo "PASS $$case: $$(grep -m1 "^FAIL $$item:" $(FAULTS)/$$case.txt)"; done
	@echo "PASS the floorplan check fails on every fault case"

# SPARE CELLS
# Every spare at the site where the spare stage fixed it, the reaches of flow/place.mk kept,
# the counts, area and distances of the record, and the usable spares by cell. A spare moved
# by one site must fail. A spare pin that the router cannot reach on the routed layout
# (run_spare_access) is listed and leaves its spare unusable, but does not fail the check:
# the patch passes over such a spare, and every cell keeps other spares.
SPARE_SITES := $(REPORTS)/spare_sites.txt
spare_check = SPARE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" SPARE_DEF=$(1) SPARE_SITES=$(SPARE_SITES) SPARE_REPORT=$(2) \
  SPARE_ACCESS=$(3) SPARE_CONTROL_REACH=150 SPARE_CELL_REACH=300 SPARE_FLOP_REACH=120 openroad -exit -no_init scripts/spare_report.tcl
ROUTED_DEF ?= $(BUILD)/final.def
SPARE_OUT ?= $(BUILD)
check-spares:
	@test -s $(ROUTED_DEF) && test -s $(SPARE_SITES) || { echo "FAIL check-spares: $(ROUTED_DEF) or $(SPARE_SITES) is missing"; exit 1; }
	@$(call run_spare_access,$(ROUTED_DEF),$(SPARE_OUT)/spare_access.txt,$(SPARE_OUT)/spare_access.log)
	@$(call spare_check,$(ROUTED_DEF),$(SPARE_OUT)/spares.txt,$(SPARE_OUT)/spare_access.txt) > $(SPARE_OUT)/spares.log 2>&1; status=$$?; \
	  cat $(SPARE_OUT)/spares.txt 2>/dev/null || echo "FAIL check-spares: no report, see $(SPARE_OUT)/spares.log"; exit $$status

# The output pin of spare_g00_1_mux2_1 covered by a met1 shape of VSS must be listed, with one
# usable mux2_1 fewer than on the layout itself.
SPARE_FAULTS := $(BUILD)/spare_fault
check-spares-fault: $(BUILD)/final.def check-spares
	@rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)/moved $(SPARE_FAULTS)/covered
	@for case in moved covered; do FAULT_CASE=$$case FAULT_DEF=$(BUILD)/final.def FAULT_OUT=$(SPARE_FAULTS)/$$case/final.def \
	  FAULT_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" openroad -exit -no_init tests/cases/spare_fault.tcl > $(SPARE_FAULTS)/$$case/fault.log 2>&1 || \
	  { tail -5 $(SPARE_FAULTS)/$$case/fault.log; exit 1; }; grep "^fault:" $(SPARE_FAULTS)/$$case/fault.log; done
	@$(call run_spare_access,$(SPARE_FAULTS)/moved/final.def,$(SPARE_FAULTS)/moved/access.txt,$(SPARE_FAULTS)/moved/access.log)
	@if $(call spare_check,$(SPARE_FAULTS)/moved/final.def,$(SPARE_FAULTS)/moved/spares.txt,$(SPARE_FAULTS)/moved/access.txt) \
	  > $(SPARE_FAULTS)/moved/check.log 2>&1; then echo "FAIL the spare check passed the moved spare"; exit 1; fi
	@grep -q "^FAIL spare_g00_1_mux2_1 stands at" $(SPARE_FAULTS)/moved/spares.txt || \
	  { cat $(SPARE_FAULTS)/moved/spares.txt; echo "FAIL the spare check did not name the moved spare"; exit 1; }
	@echo "PASS the spare check fails on a spare moved by one site: $$(grep -m1 '^FAIL' $(SPARE_FAULTS)/moved/spares.txt)"
	@$(call run_spare_access,$(SPARE_FAULTS)/covered/final.def,$(SPARE_FAULTS)/covered/access.txt,$(SPARE_FAULTS)/covered/access.log)
	@$(call spare_check,$(SPARE_FAULTS)/covered/final.def,$(SPARE_FAULTS)/covered/spares.txt,$(SPARE_FAULTS)/covered/access.txt) \
	  > $(SPARE_FAULTS)/covered/check.log 2>&1 || { cat $(SPARE_FAULTS)/covered/spares.txt; echo "FAIL the spare check failed on the covered pin"; exit 1; }
	@{ cat $(SPARE_OUT)/spare_access.txt; echo spare_g00_1_mux2_1/X; } | sort | cmp -s - $(SPARE_FAULTS)/covered/access.txt || \
	  { cat $(SPARE_FAULTS)/covered/access.txt; echo "FAIL the covered pin is not the one pin added to the list"; exit 1; }
	@before=$$(awk '$$1 == "sky130_fd_sc_hd__mux2_1" && NF == 5 {print $$5}' $(SPARE_OUT)/spares.txt); \
	  after=$$(awk '$$1 == "sky130_fd_sc_hd__mux2_1" && NF == 5 {print $$5}' $(SPARE_FAULTS)/covered/spares.txt); \
	  test -n "$$before" && test "$$after" = "$$((before - 1))" || { echo "FAIL usable mux2_1 went from $$before to $$after"; exit 1; }; \
	  echo "PASS the spare check lists the covered pin spare_g00_1_mux2_1/X, usable mux2_1 $$before before and $$after after"

# PROJECT CHECKS
# tools/checks.mk adds its clock, scan shift and four-state checks as further prerequisites.
checks: check-floorplan equivalence-routed

# PICTURE
# A die of 2,737 um at 2.7 um a pixel gives a picture about 1,000 pixels wide.
PICTURE_FILE ?= doc/tsc_layout.png
picture: $(BUILD)/place.def
	mkdir -p doc
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  PICTURE_DEF=$(lastword $(wildcard $(BUILD)/place.def $(BUILD)/final.def)) PICTURE_OUT=$(CURDIR)/$(PICTURE_FILE) \
	  PICTURE_RESOLUTION=2.7 openroad -exit -no_init -threads $(THREADS) flow/picture.tcl > $(BUILD)/picture.log 2>&1 || \
	  { tail -5 $(BUILD)/picture.log; exit 1; }
	@file $(PICTURE_FILE)

# MAP OF THE SPARES
# runs/spare_map.png is written by this target from the routed tsc_m1: spare groups with flops
# red, without blue, the spares that the patch joined green.
spare-map: $(M1_BUILD)/final.def
	python3 scripts/spare_map.py $(M1_BUILD)/final.def runs/spare_map.png 2.7

# EQUIVALENCE OF THE PLACED NETLIST
equivalence: $(BUILD)/place.def
	$(call run_equivalence,$(BUILD)/equivalence,$(RESULTS)/3_place.odb,$(EQ_CLAIM_PLACED))

# EQUIVALENCE OF THE ROUTED NETLIST
equivalence-routed: $(BUILD)/final.def
	$(call run_equivalence,$(BUILD)/equivalence_routed,$(RESULTS)/6_final.odb,$(EQ_CLAIM_ROUTED))

# EARLY SIGN-OFF
early: $(BUILD)/place.def
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/place.def --out $(BUILD)/early

# CONTINUOUS INTEGRATION
# The function checks of sign-off on the base, on the patched RTL and bench of tsc_m1 and on
# the speed grade tsc_100, the flow through global placement with its own checks on the base
# and on the grade, the equivalence of the base's placed netlist, the early sign-off runs, the
# floorplan targets, and the bench's random two-state start and long run of 1,026 blocks with
# their fault cases.
ci:
	signoff run signoff/tsc.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-function
	$(MAKE) m1-sources
	signoff run signoff/tsc_m1.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-function-m1
	signoff run signoff/tsc_100.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-function-100
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) check-two-state check-two-state-fault check-blocks check-blocks-fault
	$(MAKE) CONFIG=tsc_100 place
	$(MAKE) CONFIG=tsc_100 early

# LAYOUTS OF THE README
# The three revisions must rebuild with the DEF and GDS whose figures the README gives
# (runs/layouts.txt): the DEF byte for byte, the GDS record for record apart from the dates
# that every write sets. The fault case changes one byte of a copy of each file.
RELEASED := tsc=build/tsc tsc_m1=build/tsc_m1 tsc_eco=build/tsc_eco
RELEASED_DIGESTS := runs/layouts.txt
layout-digests:
	python3 scripts/layout_digest.py $(RELEASED)

check-released: $(BUILD)/final.def $(M1_BUILD)/final.def $(ECO_BUILD)/final.def
	@mkdir -p build/released
	@python3 scripts/layout_digest.py $(RELEASED) > build/released/digests.txt || { cat build/released/digests.txt; exit 1; }
	@grep -v "^#" $(RELEASED_DIGESTS) | diff - build/released/digests.txt > build/released/diff.txt; status=$$?; \
	  if [ $$status = 0 ]; then echo "PASS tsc, tsc_m1 and tsc_eco have the DEF and GDS of runs/layouts.txt"; \
	  else cat build/released/diff.txt; echo "FAIL a layout differs from runs/layouts.txt"; fi; exit $$status

check-released-fault: $(BUILD)/final.def
	@rm -rf build/released_fault && mkdir -p build/released_fault/def build/released_fault/gds
	@cp $(BUILD)/final.gds build/released_fault/def/ && cp $(BUILD)/final.gds build/released_fault/gds/
	@sed '0,/ PLACED ( /s/ PLACED ( \([0-9]*\)0 / PLACED ( \11 /' $(BUILD)/final.def > build/released_fault/def/final.def
	@cp $(BUILD)/final.def build/released_fault/gds/
	@python3 scripts/gds_flip.py $(BUILD)/final.gds build/released_fault/gds/final.gds
	@for case in def gds; do \
	  python3 scripts/layout_digest.py tsc=build/released_fault/$$case > build/released_fault/$$case.txt || exit 1; \
	  if grep "^tsc " $(RELEASED_DIGESTS) | diff -q - build/released_fault/$$case.txt > /dev/null; then \
	    echo "FAIL the digest missed a changed byte in final.$$case"; exit 1; fi; \
	  echo "PASS a changed byte in final.$$case changes its digest"; done

# SIGN-OFF
# The three released revisions and the speed grade from the RTL to GDS and their views, and the
# synthesis of the patched RTL (the design and synthesis files of tsc_m1 and tsc_eco), then the
# whole sign-off run of each, side by side, and the own checks of each: the views against flat
# timing, the released layouts against release 1.2, and the grade's margin at the patch points
# among them. A failing sign-off still lets the own checks run, and all count in the exit.
SIGNOFF_FLAGS ?=
SIGNOFF_NAMES := tsc tsc_m1 tsc_eco tsc_100
# Two sign-off runs at a time. Four side by side took more than the machine's 47 GB, and the
# kernel ended three of them in the clean-checkout run of commit ed5666f.
SIGNOFF_PARALLEL := 2
.PHONY: grade-gds
grade-gds:
	$(MAKE) --no-print-directory CONFIG=tsc_100 gds

# The own checks run beside the sign-off runs, one after the other, and their log follows the
# sign-off logs.
signoff: gds m1-gds eco-gds grade-gds views m1-synth
	status=0; rm -f build/signoff-checks.status; \
	  { checks=0; \
	    $(MAKE) -k checks check-floorplan-fault check-spares check-spares-fault checks-m1 checks-eco check-views \
	      check-views-fault check-released check-released-fault || checks=1; \
	    $(MAKE) -k CONFIG=tsc_100 checks check-floorplan-fault check-spares check-spares-fault check-patch-points \
	      check-patch-points-fault || checks=1; \
	    echo $$checks > build/signoff-checks.status; } > build/signoff-checks.log 2>&1 & \
	  printf '%s\n' $(SIGNOFF_NAMES) | xargs -P $(SIGNOFF_PARALLEL) -I NAME \
	    sh -c 'signoff run signoff/NAME.toml $(SIGNOFF_FLAGS) --out build/signoff/NAME > build/signoff-NAME.log 2>&1' || status=1; \
	  wait; \
	  for name in $(SIGNOFF_NAMES); do cat build/signoff-$$name.log; done; \
	  cat build/signoff-checks.log; \
	  test "$$(cat build/signoff-checks.status 2>/dev/null)" = 0 || { echo "FAIL the own checks (build/signoff-checks.log)"; status=1; }; \
	  exit $$status

clean:
	rm -rf $(BUILD)
