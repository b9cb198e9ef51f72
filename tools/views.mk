.PHONY: views views-base views-m1 views-eco views-100

# HAND-OFF VIEWS
# Every configuration (the three revisions and the speed grade) gets its views by the rules of
# views_rules, each from its own routed result.
# Every corner is written in a session of its own, from the routed DEF, with the kit's
# calibre-derived extraction rules of that corner.
VIEWS_THREADS := 4
VIEWS_RUN = $(PNR_EXE) -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
VIEWS_SHIFT_CORNER := ss_100C_1v60
# Settings of the model writer, sourced ahead of each write_timing_model.
VIEWS_MODEL_SETTINGS := tools/views_model.tcl

TYPICAL_LIB ?= $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEWS_LIB.ss_100C_1v60 = $(SLOW_LIB)
VIEWS_LIB.tt_025C_1v80 = $(TYPICAL_LIB)
VIEWS_LIB.ff_n40C_1v95 = $(FAST_LIB)
VIEWS_RC.ss_100C_1v60 = max
VIEWS_RC.tt_025C_1v80 = nom
VIEWS_RC.ff_n40C_1v95 = min
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC.$(1)).calibre

# CONFIGURATIONS
# Each configuration names the folder of its routed result, the folder of its views, the prefix
# of their file names and its shift-mode SDC. The LEF macro, the netlist's module and the
# Liberty cell keep the design's name in every configuration. The base's folder is named here
# and not taken from BUILD, which points at the speed grade when the grade is built.
VIEWS_CONFIGURATIONS := base m1 eco 100

VIEWS_SOURCE.base := build/$(DESIGN)
VIEWS_OUT.base := $(VIEWS_SOURCE.base)/views_out
VIEWS_NAME.base := $(DESIGN)
VIEWS_SHIFT_SDC.base := constraints/tsc_shift.sdc

VIEWS_SOURCE.m1 := build/$(DESIGN)_m1
VIEWS_OUT.m1 := $(VIEWS_SOURCE.m1)/views_out
VIEWS_NAME.m1 := $(DESIGN)_m1
VIEWS_SHIFT_SDC.m1 := constraints/tsc_shift.sdc

VIEWS_SOURCE.eco := build/$(DESIGN)_eco
VIEWS_OUT.eco := $(VIEWS_SOURCE.eco)/views_out
VIEWS_NAME.eco := $(DESIGN)_eco
VIEWS_SHIFT_SDC.eco := constraints/tsc_shift.sdc

VIEWS_SOURCE.100 := build/$(DESIGN)_100
VIEWS_OUT.100 := $(VIEWS_SOURCE.100)/views_out
VIEWS_NAME.100 := $(DESIGN)_100
VIEWS_SHIFT_SDC.100 := constraints/tsc_100_shift.sdc

views_suffixes := .lef .v .gds _func.sdc _shift.sdc $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _shift_$(corner).lib _$(corner).spef)
views_files = $(addprefix $(VIEWS_OUT.$(1))/$(VIEWS_NAME.$(1)),$(views_suffixes))

views: $(VIEWS_CONFIGURATIONS:%=views-%)
views-base: $(call views_files,base)
views-m1: $(call views_files,m1)
views-eco: $(call views_files,eco)
views-100: $(call views_files,100)

# The routed SDC drives every input with the slow library's buf_4, which write_sdc names with
# its library only where the session read several. The timing model would count that cell into
# each arc from an input, the clock port's included, and no other corner has it.
define views_drop_drivers
sed '/^set_driving_cell \(-library sky130_fd_sc_hd__ss_100C_1v60 \)\?-lib_cell sky130_fd_sc_hd__buf_4 /d' $(1) > $(2).new
@! grep -q '^set_driving_cell' $(2).new || { echo "FAIL $(2): set_driving_cell left"; rm $(2).new; exit 1; }
mv $(2).new $(2)
endef

# RULES OF ONE CONFIGURATION
# $(1) routed result, $(2) views folder, $(3) prefix of the file names, $(4) shift-mode SDC.
# Everything that the Makefile sets after this file is read is escaped, so that the recipe
# expands it.
define views_rules
# The flow writes these together with the DEF.
$(1)/final.sdc $(1)/final.gds: $(1)/final.def ;

# CONSTRAINTS
$(2)/$(3)_func.sdc: $(1)/final.sdc
	@mkdir -p $$(@D)
	$$(call views_drop_drivers,$$<,$$@)

$(2)/$(3)_shift.sdc: $(1)/final.def $(4) $(2)/$(3)_$(VIEWS_SHIFT_CORNER).spef flow/views.tcl
	@mkdir -p $$(@D)
	VIEWS_STEP=shift VIEWS_DEF=$(1)/final.def VIEWS_LEFS="$$(VIEWS_LEFS)" \
	  VIEWS_LIBS="$$(VIEWS_LIB.$(VIEWS_SHIFT_CORNER)) $$(SRAM_LIBS)" VIEWS_SPEF=$(2)/$(3)_$(VIEWS_SHIFT_CORNER).spef \
	  VIEWS_SDC=$(4) VIEWS_SDC_OUT=$$@.routed \
	  $$(VIEWS_RUN) -log $(2)/shift.log flow/views.tcl > /dev/null || { tail -20 $(2)/shift.log; exit 1; }
	$$(call views_drop_drivers,$$@.routed,$$@)
	rm $$@.routed

# ABSTRACT AND NETLIST
$(2)/$(3).lef $(2)/$(3).v &: $(1)/final.def flow/views.tcl
	@mkdir -p $$(@D)
	VIEWS_STEP=abstract VIEWS_DEF=$(1)/final.def VIEWS_LEFS="$$(VIEWS_LEFS)" \
	  VIEWS_ABSTRACT=$(2)/$(3).lef VIEWS_NETLIST=$(2)/$(3).v \
	  $$(VIEWS_RUN) -log $(2)/abstract.log flow/views.tcl > /dev/null || { tail -20 $(2)/abstract.log; exit 1; }

# TIMING AND PARASITICS
$(2)/$(3)_%.lib $(2)/$(3)_%.spef: $(1)/final.def $(2)/$(3)_func.sdc flow/views.tcl $(VIEWS_MODEL_SETTINGS)
	@mkdir -p $$(@D)
	VIEWS_STEP=timing VIEWS_CORNER=$$* VIEWS_DEF=$(1)/final.def VIEWS_LEFS="$$(VIEWS_LEFS)" \
	  VIEWS_LIBS="$$(VIEWS_LIB.$$*) $$(SRAM_LIBS)" VIEWS_SDC=$(2)/$(3)_func.sdc \
	  VIEWS_RC_RULES=$$(call VIEWS_RC_RULES,$$*) VIEWS_SPEF=$(2)/$(3)_$$*.spef \
	  VIEWS_LIBERTY=$(2)/$(3)_$$*.lib VIEWS_LIBRARY_NAME=$(3)_$$* VIEWS_CELL=$$(DESIGN) VIEWS_MODEL_SETTINGS=$(VIEWS_MODEL_SETTINGS) \
	  $$(VIEWS_RUN) -log $(2)/$$*.log flow/views.tcl > /dev/null || { tail -20 $(2)/$$*.log; exit 1; }

# SHIFT-MODE TIMING
# One session a corner, on the SPEF of the functional session. The static pattern keeps these
# files from the functional rule above, whose pattern matches them too.
$(VIEWS_CORNERS:%=$(2)/$(3)_shift_%.lib): $(2)/$(3)_shift_%.lib: $(1)/final.def $(2)/$(3)_shift.sdc $(2)/$(3)_%.spef flow/views.tcl \
  $(VIEWS_MODEL_SETTINGS)
	@mkdir -p $$(@D)
	VIEWS_STEP=shift_model VIEWS_DEF=$(1)/final.def VIEWS_LEFS="$$(VIEWS_LEFS)" \
	  VIEWS_LIBS="$$(VIEWS_LIB.$$*) $$(SRAM_LIBS)" VIEWS_SDC=$(2)/$(3)_shift.sdc VIEWS_SPEF=$(2)/$(3)_$$*.spef \
	  VIEWS_LIBERTY=$$@ VIEWS_LIBRARY_NAME=$(3)_shift_$$* VIEWS_CELL=$$(DESIGN) VIEWS_MODEL_SETTINGS=$(VIEWS_MODEL_SETTINGS) \
	  $$(VIEWS_RUN) -log $(2)/shift_$$*.log flow/views.tcl > /dev/null || { tail -20 $(2)/shift_$$*.log; exit 1; }

# GDS
$(2)/$(3).gds: $(1)/final.gds flow/gds_pins.py
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) flow/gds_pins.py $$< $$@.new > $(2)/gds_pins.log
	@cat $(2)/gds_pins.log
	mv $$@.new $$@
endef

views_configuration = $(call views_rules,$(VIEWS_SOURCE.$(1)),$(VIEWS_OUT.$(1)),$(VIEWS_NAME.$(1)),$(VIEWS_SHIFT_SDC.$(1)))
$(foreach configuration,$(VIEWS_CONFIGURATIONS),$(eval $(call views_configuration,$(configuration))))
