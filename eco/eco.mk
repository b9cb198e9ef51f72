.PHONY: eco-paths eco-paths-after equivalence-eco equivalence-eco-fault eco-edit eco-route eco-gds check-floorplan-eco check-floorplan-eco-fault checks-eco

# REVISION tsc_eco
# The late change is made by scripts on the routed database of tsc_m1, the metal-only revision
# of tsc, so that it carries CONTROL.BW_HOLD; it reuses the base's stages.
ECO_BUILD := build/tsc_eco
ECO_DIR := eco
ECO_FUNC_SDC := constraints/tsc_eco_func.sdc
ECO_SHIFT_SDC := constraints/tsc_shift.sdc
ECO_BASE_DB = $(M1_RESULTS)/6_final.odb
ECO_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

# PATHS BEFORE THE CHANGE
# The two changed interfaces on the routed base at the slow corner, with the pins at their
# trial places on the north edge, in both modes.
$(ECO_BUILD)/paths_%.txt: $(M1_BUILD)/final.def $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) eco/paths.tcl eco/pins.tcl
	@mkdir -p $(@D)
	ECO_STAGE=before ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_DB=$(ECO_BASE_DB) ECO_SDC=$(if $(filter func,$*),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC)) \
	  ECO_PLATFORM=$(FLOW_HOME)/platforms/sky130hd ECO_RULES=$(call ECO_RC_RULES,max) ECO_DIR=$(ECO_DIR) ECO_REPORT=$@ \
	  $(PNR_RUN) -log $(ECO_BUILD)/paths_$*.log eco/paths.tcl > /dev/null || { tail -20 $(ECO_BUILD)/paths_$*.log; exit 1; }
	@grep -A1 "^## " $@

eco-paths: $(ECO_BUILD)/paths_func.txt $(ECO_BUILD)/paths_shift.txt

# PATHS AFTER THE CHANGE
# The same two interfaces on the changed and routed database, in both modes.
$(ECO_BUILD)/paths_after_%.txt: $(ECO_BUILD)/final.def $(ECO_FUNC_SDC) $(ECO_SHIFT_SDC) eco/paths.tcl
	ECO_STAGE=after ECO_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_DB=$(ECO_RESULTS)/6_final.odb \
	  ECO_SDC=$(if $(filter func,$*),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC)) \
	  ECO_PLATFORM=$(FLOW_HOME)/platforms/sky130hd ECO_RULES=$(call ECO_RC_RULES,max) ECO_DIR=$(ECO_DIR) ECO_REPORT=$@ \
	  $(PNR_RUN) -log $(ECO_BUILD)/paths_after_$*.log eco/paths.tcl > /dev/null || { tail -20 $(ECO_BUILD)/paths_after_$*.log; exit 1; }
	@grep -A1 "^## " $@

eco-paths-after: $(ECO_BUILD)/paths_after_func.txt $(ECO_BUILD)/paths_after_shift.txt

# EDIT AND GLOBAL ROUTE
# The pins move, their nets are repaired and the changes are routed globally, with every
# other cell held and the clock tree kept.
ECO_RESULTS = $(ORFS_WORK)/results/sky130hd/$(DESIGN)/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_LIBS = ECO_SLOW_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" ECO_FAST_LIBS="$(FAST_LIB) $(SRAM_FAST_LIBS)" \
  ECO_PLATFORM=$(FLOW_HOME)/platforms/sky130hd ECO_SDC=$(ECO_FUNC_SDC)

$(ECO_STAMPS)/edit.sha: $(M1_BUILD)/final.def FORCE
	$(call stamp,$(COMMON) $(ECO_FUNC_SDC) $(M1_BUILD)/final.def eco/edit.tcl eco/pins.tcl,,$(ECO_BUILD)/edit.txt)

$(ECO_BUILD)/edit.txt: $(ECO_STAMPS)/edit.sha
	@mkdir -p $(ECO_RESULTS)
	$(ECO_LIBS) ECO_DB_IN=$(ECO_BASE_DB) ECO_DIR=$(ECO_DIR) ECO_REPORT=$@.new \
	  ECO_EDIT_DB=$(ECO_RESULTS)/1_eco_edit.odb ECO_GRT_DB=$(ECO_RESULTS)/2_eco_grt.odb \
	  $(PNR_RUN) -log $(ECO_BUILD)/edit.log eco/edit.tcl > /dev/null || { tail -20 $(ECO_BUILD)/edit.log; exit 1; }
	mv $@.new $@
	@cat $@

# DETAILED ROUTE, ANTENNAS AND FILL
$(ECO_STAMPS)/route.sha: $(ECO_BUILD)/edit.txt FORCE
	$(call stamp,$(ECO_BUILD)/edit.txt $(ECO_FUNC_SDC) eco/route.tcl,$(ECO_FILL_CELLS),$(ECO_BUILD)/route.txt)

$(ECO_BUILD)/route.txt: $(ECO_STAMPS)/route.sha
	$(ECO_LIBS) ECO_DB_IN=$(ECO_RESULTS)/2_eco_grt.odb ECO_REPORT=$@.new \
	  ECO_DRT_DB=$(ECO_RESULTS)/3_eco_drt.odb ECO_ANTENNA_DB=$(ECO_RESULTS)/4_eco_antenna.odb \
	  ECO_DB_OUT=$(ECO_RESULTS)/5_route.odb ECO_SDC_OUT=$(ECO_RESULTS)/5_route.sdc ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  $(PNR_RUN) -log $(ECO_BUILD)/route.log eco/route.tcl > /dev/null || { tail -20 $(ECO_BUILD)/route.log; exit 1; }
	mv $@.new $@
	@cat $@

# FINAL REPORT AND GDS
$(ECO_STAMPS)/final.sha: $(ECO_BUILD)/route.txt FORCE
	$(call stamp,$(COMMON) $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc,,$(ECO_BUILD)/final.def)

$(ECO_BUILD)/final.def: $(ECO_STAMPS)/final.sha
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	DEF_IN=$(ECO_RESULTS)/6_final.odb DEF_OUT=$@ $(PNR_RUN) -log $@.log flow/write_def.tcl > /dev/null
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_BUILD)/final.sdc

eco-edit: $(ECO_BUILD)/edit.txt
eco-route: $(ECO_BUILD)/route.txt
eco-gds: $(ECO_BUILD)/final.def

# EQUIVALENCE OF THE REVISION
# The changed and routed netlist against the patched RTL of tsc_m1, register by register.
# The settings are private to this target: a prerequisite that inherited them would stamp and
# build the base from the patched RTL.
equivalence-eco: private export EQ_RENAMES = $(M1_HOLD_FLOP) u_cfg_engine.bw_hold
equivalence-eco: private RTL = $(M1_RTL)
equivalence-eco: private SYNTH = $(M1_SYNTH)
equivalence-eco: $(ECO_BUILD)/final.def $(M1_SYNTH)/tsc.v
	$(call run_equivalence,$(ECO_BUILD)/equivalence,$(ECO_RESULTS)/6_final.odb,$(EQ_CLAIM_ROUTED))

# One gate of the routed netlist changed must fail the proof, in the two cases of tsc_m1.
equivalence-eco-fault: $(ECO_BUILD)/equivalence/job.yaml
	$(call run_equivalence_fault,$(ECO_BUILD)/equivalence,$(ECO_BUILD)/equivalence_fault)
	$(call run_equivalence_patch_fault,$(ECO_BUILD)/equivalence,$(ECO_BUILD)/equivalence_patch_fault,$(M1_FAULT_GATE))

$(ECO_BUILD)/equivalence/job.yaml:
	$(MAKE) --no-print-directory equivalence-eco

# OWN CHECKS OF THE REVISION
# The floorplan check wants the pass-through pins on the north edge; the base's pin places
# must fail it. Clock tree, scan shift and four-state reset run as on the base.
ECO_CHECKS := build/checks-eco
check-floorplan-eco: $(ECO_BUILD)/final.def $(BUILD)/floorplan.def
	@mkdir -p $(ECO_CHECKS)
	@FLOORPLAN_PASS_THROUGH_EDGE=north FLOORPLAN_DEF=$(ECO_BUILD)/final.def \
	  $(call floorplan_check,$(BUILD)/floorplan.def,flow/config.mk) > $(ECO_CHECKS)/floorplan_check.txt 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL\|^OPEN\|^FLOORPLAN\|^Error" $(ECO_CHECKS)/floorplan_check.txt; exit $$status

check-floorplan-eco-fault: $(BUILD)/final.def $(BUILD)/floorplan.def
	@mkdir -p $(ECO_CHECKS)
	@if FLOORPLAN_PASS_THROUGH_EDGE=north FLOORPLAN_DEF=$(BUILD)/final.def \
	  $(call floorplan_check,$(BUILD)/floorplan.def,flow/config.mk) > $(ECO_CHECKS)/floorplan_fault.txt 2>&1; \
	  then echo "FAIL the floorplan check of the revision passed the base's pin places"; exit 1; fi
	@grep -q "^FAIL pins/sides: .*pt_out_data.* on the east edge" $(ECO_CHECKS)/floorplan_fault.txt || \
	  { echo "FAIL the floorplan check of the revision did not name the east-edge pass-through pins"; exit 1; }
	@echo "PASS the floorplan check of the revision fails on the base's pin places: $$(grep -m1 '^FAIL pins/sides' $(ECO_CHECKS)/floorplan_fault.txt | cut -c1-100)"

checks-eco: check-floorplan-eco check-floorplan-eco-fault equivalence-eco equivalence-eco-fault
	$(MAKE) --no-print-directory -k ROUTED_DEF=$(ECO_BUILD)/final.def ROUTED_NETLIST=$(ECO_BUILD)/final.v \
	  CHECKS=$(ECO_CHECKS) SPARE_OUT=$(ECO_BUILD) check-clock-tree check-scan check-xprop check-spares
