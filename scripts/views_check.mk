.PHONY: check-views check-views-fault

# HAND-OFF VIEWS AGAINST FLAT TIMING
VIEWS_CHECK ?= build/views_check
VIEWS_CHECK_THREADS := 4
VIEWS_CHECK_MODES := func shift
VIEWS_CHECK_LEFS = $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# Outside the arcs that the run record lists as wrong, the models came within 9 ps of flat
# timing at every corner and in both modes, the most at outputs, where the model interpolates
# its load tables. 10 ps leaves room for that and is a fifth of the 50 ps hold uncertainty,
# which the top level can carry without a margin of its own.
VIEWS_TOLERANCE_PS := 10

# The functional model keeps the name it had before the shift models were added.
views_model.func = $(VIEWS_OUT.$(1))/$(VIEWS_NAME.$(1))_$(2).lib
views_model.shift = $(VIEWS_OUT.$(1))/$(VIEWS_NAME.$(1))_shift_$(2).lib
views_sdc = $(VIEWS_OUT.$(1))/$(VIEWS_NAME.$(1))_$(2).sdc
views_check_dir = $(VIEWS_CHECK)/$(VIEWS_NAME.$(1))/$(2)_$(3)

# ONE CONFIGURATION, CORNER AND MODE
# $(1) configuration (base, m1, eco or 100), $(2) corner, $(3) mode. The flat session is the
# long one, so its table is kept and the fault case compares against it too.
define views_check_rules
$(call views_check_dir,$(1),$(2),$(3))/flat.txt: $(VIEWS_SOURCE.$(1))/final.def $(VIEWS_OUT.$(1))/$(VIEWS_NAME.$(1))_$(2).spef \
  $(call views_sdc,$(1),$(3)) scripts/check_views.tcl
	@mkdir -p $$(@D)
	@CHECK_SIDE=flat CHECK_LABEL="$(VIEWS_NAME.$(1)) $(2) $(3)" CHECK_WORK=$$(@D) CHECK_LEFS="$$(VIEWS_CHECK_LEFS)" \
	  CHECK_DEF=$(VIEWS_SOURCE.$(1))/final.def CHECK_LIBS="$$(VIEWS_LIB.$(2)) $$(SRAM_LIBS)" \
	  CHECK_SPEF=$(VIEWS_OUT.$(1))/$(VIEWS_NAME.$(1))_$(2).spef CHECK_SDC=$(call views_sdc,$(1),$(3)) CHECK_TABLE=$$@.new \
	  openroad -exit -no_init -threads $(VIEWS_CHECK_THREADS) scripts/check_views.tcl > $$(@D)/flat.log 2>&1 || \
	  { grep "^FAIL" $$(@D)/flat.log || echo "FAIL $(VIEWS_NAME.$(1)) $(2) $(3): flat timing stopped, see $$(@D)/flat.log"; exit 1; }
	@mv $$@.new $$@

$(call views_check_dir,$(1),$(2),$(3))/result.txt: $(call views_check_dir,$(1),$(2),$(3))/flat.txt \
  $(call views_model.$(3),$(1),$(2)) $(call views_sdc,$(1),$(3)) scripts/check_views.tcl
	@$$(call views_compare,$(VIEWS_NAME.$(1)) $(2) $(3),$(call views_model.$(3),$(1),$(2)),$(call views_sdc,$(1),$(3)),$$<,$$(@D))
endef

# $(1) label, $(2) model, $(3) SDC, $(4) flat table, $(5) output folder. The result keeps the
# PASS or FAIL line and the largest difference of each port group; a session that stops
# without either fails too.
define views_compare
mkdir -p $(5); \
CHECK_SIDE=model CHECK_LABEL="$(1)" CHECK_WORK=$(5) CHECK_MODEL=$(2) CHECK_SDC=$(3) CHECK_TABLE=$(5)/model.txt \
  CHECK_FLAT_TABLE=$(4) CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
  sta -no_init -exit scripts/check_views.tcl > $(5)/model.log 2>&1; status=$$?; \
  grep "^PASS\|^FAIL\|^GROUP" $(5)/model.log > $(5)/result.txt.new; \
  if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(5)/result.txt.new; then echo "FAIL $(1): the model session stopped, see $(5)/model.log" >> $(5)/result.txt.new; fi; \
  if [ $$status -eq 0 ] && ! grep -q "^PASS" $(5)/result.txt.new; then echo "FAIL $(1): no result, see $(5)/model.log" >> $(5)/result.txt.new; fi; \
  mv $(5)/result.txt.new $(5)/result.txt
endef

$(foreach configuration,$(VIEWS_CONFIGURATIONS),$(foreach corner,$(VIEWS_CORNERS), \
  $(foreach mode,$(VIEWS_CHECK_MODES),$(eval $(call views_check_rules,$(configuration),$(corner),$(mode))))))

VIEWS_CHECK_RESULTS := $(foreach configuration,$(VIEWS_CONFIGURATIONS),$(foreach corner,$(VIEWS_CORNERS), \
  $(foreach mode,$(VIEWS_CHECK_MODES),$(call views_check_dir,$(configuration),$(corner),$(mode))/result.txt)))

# ALL CONFIGURATIONS, CORNERS AND MODES
check-views: $(VIEWS_CHECK_RESULTS)
	@grep -h "^GROUP" $^ | sed 's/^GROUP //' > $(VIEWS_CHECK)/groups.txt
	@grep -h "^PASS\|^FAIL" $^; echo "Largest differences of each port group: $(VIEWS_CHECK)/groups.txt"
	@! grep -q "^FAIL" $^ || { echo "FAIL the hand-off views differ from flat timing or could not be compared"; exit 1; }
	@echo "PASS the models of every configuration are within $(VIEWS_TOLERANCE_PS) ps of flat timing"

# FAULT CASES
# A copy of the base's slow functional model is damaged and compared with the same flat
# table. Each case names the one line that must fail besides those of the undamaged model:
# one pt_out_data pin's late clock-to-output tables 10% longer, and the hold arc of one
# smp_in_data pin dropped.
VIEWS_FAULTS := slow_output:pt_out_data[64]:setup dropped_hold:smp_in_data[7]:hold
VIEWS_FAULT_CORNER := ss_100C_1v60
VIEWS_FAULT_DIR := $(call views_check_dir,base,$(VIEWS_FAULT_CORNER),func)
VIEWS_FAULT_MODEL := $(call views_model.func,base,$(VIEWS_FAULT_CORNER))
VIEWS_FAULT_LABEL := $(VIEWS_NAME.base) $(VIEWS_FAULT_CORNER) func

check-views-fault: $(VIEWS_FAULT_DIR)/result.txt
	@for fault in $(VIEWS_FAULTS); do case=$${fault%%:*}; port=$${fault#*:}; port=$${port%:*}; figure=$${fault##*:}; \
	  folder=$(VIEWS_CHECK)/fault/$$case; rm -rf $$folder && mkdir -p $$folder; \
	  tclsh tests/cases/views_fault.tcl $$case "$$port" $(VIEWS_FAULT_MODEL) $$folder/model.lib > $$folder/fault.log 2>&1 || \
	    { cat $$folder/fault.log; echo "FAIL $$case: the model was not damaged"; exit 1; }; \
	  $(call views_compare,$(VIEWS_FAULT_LABEL),$$folder/model.lib,$(call views_sdc,base,func),$(VIEWS_FAULT_DIR)/flat.txt,$$folder); \
	  grep "^FAIL $(VIEWS_FAULT_LABEL) [^:]*:" $(VIEWS_FAULT_DIR)/result.txt > $$folder/known.txt; \
	  grep "^FAIL $(VIEWS_FAULT_LABEL) [^:]*:" $$folder/result.txt | grep -vxF -f $$folder/known.txt > $$folder/new.txt; \
	  expected="FAIL $(VIEWS_FAULT_LABEL) $$port $$figure:"; \
	  grep -q "^PASS" $$folder/result.txt && { echo "FAIL $$case: the damaged model passed"; exit 1; }; \
	  test $$(wc -l < $$folder/new.txt) -eq 1 && grep -qF "$$expected" $$folder/new.txt || \
	    { cat $$folder/new.txt; echo "FAIL $$case: not exactly the line $$expected"; exit 1; }; \
	  echo "PASS $$case: $$(cat $$folder/new.txt)"; done
	@echo "PASS the views check fails on each damaged model and names its port"
