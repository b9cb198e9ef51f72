.PHONY: m1-sources m1-synth

# REVISION tsc_m1
# The frozen RTL and bench are copied under the build folder and patched there, so that the
# base still builds from rtl/ and tb/ as released.
M1_BUILD ?= build/tsc_m1
M1_SOURCES := $(M1_BUILD)/src
M1_PATCHES := eco/bw_hold_rtl.patch $(wildcard eco/bw_hold_bench.patch)
M1_RTL = $(addprefix $(M1_SOURCES)/,$(sort $(wildcard rtl/*.sv)))

$(M1_BUILD)/stamps/sources.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(M1_PATCHES),,$(M1_SOURCES)/patched)

$(M1_SOURCES)/patched: $(M1_BUILD)/stamps/sources.sha
	rm -rf $(M1_SOURCES) && mkdir -p $(M1_SOURCES)
	cp -r rtl tb $(M1_SOURCES)/
	for patch in $(M1_PATCHES); do patch -s -p1 -d $(M1_SOURCES) < $$patch || exit 1; done
	touch $@

m1-sources: $(M1_SOURCES)/patched

# SYNTHESIS OF THE PATCHED RTL
# The netlist against which sign-off proves the revision's layout; the layout itself is the
# base's with the patch made on spare cells.
M1_SYNTH := $(M1_BUILD)/synth
$(M1_BUILD)/stamps/synth.sha: $(M1_SOURCES)/patched $(SRAM_LEFS) $(SRAM_LIBS) FORCE
	$(call stamp,$(M1_RTL) $(SDC) tools/synth.tcl $(SRAM_LEFS) $(SRAM_LIBS),TAPS=$(TAPS),$(M1_SYNTH)/tsc.v)

$(M1_SYNTH)/tsc.v: private RTL = $(M1_RTL)
$(M1_SYNTH)/tsc.v: $(M1_BUILD)/stamps/synth.sha
	rm -rf $(M1_SYNTH) && mkdir -p $(M1_SYNTH)
	$(call run_synthesis,$(M1_SYNTH))

m1-synth: $(M1_SYNTH)/tsc.v

# PATCH POINTS
# The nets of the routed base that carry the bandwidth rise and fall conditions, the register
# read select, the CONTROL address decode and the synchronized reset, found by simulation
# against the RTL's functions (eco/patch_points.py).
M1_RESULTS = $(ORFS_WORK)/results/sky130hd/$(DESIGN)/m1
# The search for a channel's cut tries the nets between its energy registers and its estimate
# that agree most often with its fall condition, this many of them.
M1_REGION_CANDIDATES ?= 40
$(M1_BUILD)/points.json: $(BUILD)/final.def eco/patch_points.py
	@mkdir -p $(@D)
	POINTS_REGION_CANDIDATES=$(M1_REGION_CANDIDATES) python3 eco/patch_points.py $(BUILD)/final.v $(SLOW_LIB) $@.new > $(M1_BUILD)/points.txt || { tail -5 $(M1_BUILD)/points.txt; exit 1; }
	mv $@.new $@
	mv $@.new.tcl $(M1_BUILD)/points.tcl
	@grep "^cut" $(M1_BUILD)/points.txt

# METAL-ONLY PATCH
# The patch takes spare cells of the routed base and routes only the nets that it changes. A
# spare gate drives at most 100 um of wire to a reader: an and2_1 that took over a condition's
# readers 100 um away, one a large buffer, reached 0.88 ns of slew at ss. Farther readers get
# a spare buffer. A small gate of the base
# that the patch joins takes at most 40 um of new wire before a spare buffer.
M1_DRIVER_REACH := 100
# A new net whose readers stand more than this far from its driver gets a spare buffer on the
# way (a configuration may set its own). On the base of the new LMS rule, with the LMS unit's
# conditions spread over 400 um, the BW_HOLD bit reached 1.17 ns of slew at ss without it.
M1_CHAIN_LENGTH ?= 200
M1_BASE_REACH := 40
$(M1_BUILD)/stamps/patch.sha: $(M1_BUILD)/points.json FORCE
	$(call stamp,$(BUILD)/final.def $(M1_BUILD)/points.json eco/m1_patch.tcl,$(M1_DRIVER_REACH) $(M1_BASE_REACH) $(M1_CHAIN_LENGTH),$(M1_BUILD)/patch.txt)

# A spare whose pin the base's wiring has left without an access point stops the router: the
# patch is made again from the routed base without that spare (run_m1_patch, in tools/), and
# the report names the spares passed over.
$(M1_BUILD)/patch.txt: $(M1_BUILD)/stamps/patch.sha
	@mkdir -p $(M1_RESULTS)
	$(call run_m1_patch,M1_DB_IN=$(RESULTS)/6_final.odb M1_POINTS=$(M1_BUILD)/points.tcl M1_REPORT=$@.new \
	  M1_DB_OUT=$(M1_RESULTS)/5_route.odb M1_DRIVER_REACH=$(M1_DRIVER_REACH) M1_BASE_REACH=$(M1_BASE_REACH) $(if $(M1_CHAIN_LENGTH),M1_CHAIN_LENGTH=$(M1_CHAIN_LENGTH)) \
	  M1_DRC_REPORT=$(abspath $(M1_BUILD))/patch_drc.rpt,$(M1_BUILD)/patch.log)
	cp $(RESULTS)/5_route.sdc $(M1_RESULTS)/5_route.sdc
	mv $@.new $@
	@cat $@

# FINAL REPORT AND GDS
$(M1_BUILD)/stamps/final.sha: $(M1_BUILD)/patch.txt FORCE
	$(call stamp,$(COMMON) $(M1_RESULTS)/5_route.odb $(M1_RESULTS)/5_route.sdc,,$(M1_BUILD)/final.def)

$(M1_BUILD)/final.def: $(M1_BUILD)/stamps/final.sha
	$(ORFS) FLOW_VARIANT=m1 do-finish do-gds
	DEF_IN=$(M1_RESULTS)/6_final.odb DEF_OUT=$@ $(PNR_RUN) -log $@.log flow/write_def.tcl > /dev/null
	cp $(M1_RESULTS)/6_final.gds $(M1_BUILD)/final.gds
	cp $(M1_RESULTS)/6_final.v $(M1_BUILD)/final.v
	cp $(M1_RESULTS)/6_final.sdc $(M1_BUILD)/final.sdc

.PHONY: m1-patch m1-gds
m1-patch: $(M1_BUILD)/patch.txt
m1-gds: $(M1_BUILD)/final.def

# NEW PATHS
# Setup at the slow corner and hold at the fast one, through every spare that the patch took.
M1_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre
$(M1_BUILD)/paths_%.txt: $(M1_BUILD)/final.def eco/m1_paths.tcl
	M1_CHECK=$* M1_LIBS="$(if $(filter hold,$*),$(FAST_LIB) $(SRAM_FAST_LIBS),$(SLOW_LIB) $(SRAM_LIBS))" \
	  M1_RC=$(if $(filter hold,$*),min,max) M1_RULES=$(call M1_RC_RULES,$(if $(filter hold,$*),min,max)) \
	  M1_DB=$(M1_RESULTS)/6_final.odb M1_PATCH_REPORT=$(M1_BUILD)/patch.txt M1_SDC=$(SDC) M1_PLATFORM=$(FLOW_HOME)/platforms/sky130hd M1_REPORT=$@.new \
	  $(PNR_RUN) -log $(M1_BUILD)/paths_$*.log eco/m1_paths.tcl > /dev/null || { tail -20 $(M1_BUILD)/paths_$*.log; exit 1; }
	mv $@.new $@
	@tail -1 $@

.PHONY: m1-paths
m1-paths: $(M1_BUILD)/paths_setup.txt $(M1_BUILD)/paths_hold.txt

# OWN CHECKS OF THE REVISION
# The routed netlist against the patched RTL, and the clock tree at every corner, scan shift,
# the four-state reset, the spares at their sites and the changed masks on the revision, all
# before the late change is taken from it.
.PHONY: equivalence-m1 equivalence-m1-fault checks-m1
M1_CHECKS := build/checks-m1
# The spare flop that holds BW_HOLD takes the RTL register's name in the candidate netlist.
M1_HOLD_FLOP = $(shell awk '/BW_HOLD register/ {print $$1}' $(M1_BUILD)/patch.txt)
# The settings are private to this target: a prerequisite that inherited them would stamp and
# build the base from the patched RTL.
equivalence-m1: private export EQ_RENAMES = $(M1_HOLD_FLOP) u_cfg_engine.bw_hold
equivalence-m1: private RTL = $(M1_RTL)
equivalence-m1: private SYNTH = $(M1_SYNTH)
equivalence-m1: $(M1_BUILD)/final.def $(M1_SYNTH)/tsc.v
	$(call run_equivalence,$(M1_BUILD)/equivalence,$(M1_RESULTS)/6_final.odb,$(EQ_CLAIM_ROUTED))

# One gate of the routed netlist changed must fail the proof: the first nand2 made a nor2, and
# the patch's and2 that masks write data bit 1 with the reset made an or2, which a CONTROL
# write and read show at cfg_out_data within about 80 cycles of reset. An and2 of a bandwidth
# condition acts only at a block end, 4,096 frames on, and the checker had no answer for one
# after 900 s.
M1_FAULT_GATE = $(shell awk '/write data bit 1 masked by reset/ && $$2 == "sky130_fd_sc_hd__and2_1" {print $$1}' $(M1_BUILD)/patch.txt)
equivalence-m1-fault: $(M1_BUILD)/equivalence/job.yaml
	$(call run_equivalence_fault,$(M1_BUILD)/equivalence,$(M1_BUILD)/equivalence_fault)
	$(call run_equivalence_patch_fault,$(M1_BUILD)/equivalence,$(M1_BUILD)/equivalence_patch_fault,$(M1_FAULT_GATE))

$(M1_BUILD)/equivalence/job.yaml:
	$(MAKE) --no-print-directory equivalence-m1

checks-m1: equivalence-m1 equivalence-m1-fault $(M1_BUILD)/paths_setup.txt $(M1_BUILD)/paths_hold.txt
	$(MAKE) --no-print-directory -k ROUTED_DEF=$(M1_BUILD)/final.def ROUTED_NETLIST=$(M1_BUILD)/final.v \
	  CHECKS=$(M1_CHECKS) SPARE_OUT=$(M1_BUILD) check-clock-tree check-scan check-xprop check-spares check-masks check-masks-fault
