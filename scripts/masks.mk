.PHONY: check-masks check-masks-fault

# MASKS OF THE METAL-ONLY REVISION
MASKS_BASE ?= build/tsc/final.gds
MASKS_REVISION ?= build/tsc_m1/final.gds
MASKS_OUT ?= build/checks-m1/masks.txt
MASKS_FAULT ?= build/checks-m1/masks_fault
MASKS_WORKERS := 4

check-masks:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL check-masks: PYTHON_EXE is not set"; exit 1; }
	@for file in $(MASKS_BASE) $(MASKS_REVISION); do test -s $$file || { echo "FAIL check-masks: $$file is missing"; exit 1; }; done
	@mkdir -p $(dir $(MASKS_OUT))
	@$(PYTHON_EXE) scripts/gds_masks.py --workers $(MASKS_WORKERS) $(MASKS_BASE) $(MASKS_REVISION) $(MASKS_OUT)

# FAULT CASES
# Each copy of the revision gets one square and is compared with the revision itself, so that
# the square is the only change whatever the revision changed against the base. The tap cell
# case draws below the top cell, and the areaid case on a layer that the revision lacks, since
# the cell-by-cell part of the comparison passes over such a layer.
# $(1) case, $(2) fault script arguments, $(3) exit status, $(4) summary line, $(5) table row
define masks_fault
folder=$(MASKS_FAULT)/$(1); rm -rf $$folder && mkdir -p $$folder; \
$(PYTHON_EXE) tests/cases/masks_fault.py $(MASKS_REVISION) $$folder/final.gds $(2) > $$folder/fault.log 2>&1 || \
  { cat $$folder/fault.log; echo "FAIL $(1): the stream was not changed"; exit 1; }; \
$(PYTHON_EXE) scripts/gds_masks.py --workers $(MASKS_WORKERS) $(MASKS_REVISION) $$folder/final.gds $$folder/masks.txt \
  > $$folder/check.log 2>&1; status=$$?; \
test $$status -eq $(3) && grep -qxF "$(4)" $$folder/check.log && grep -qE "^$(5)" $$folder/masks.txt || \
  { cat $$folder/check.log; echo "FAIL $(1): exit status $$status, wanted $(3) with the line '$(4)'"; exit 1; }; \
echo "PASS $(1): $$(sed -n 's/^fault: //p' $$folder/fault.log), $(4)";
endef

check-masks-fault:
	@test -n "$(PYTHON_EXE)" || { echo "FAIL check-masks-fault: PYTHON_EXE is not set"; exit 1; }
	@test -s $(MASKS_REVISION) || { echo "FAIL check-masks-fault: $(MASKS_REVISION) is missing"; exit 1; }
	@$(call masks_fault,poly_top,66/20,1,FAIL masks: base layer poly (66/20) changed,66/20 .* changed +xor +1\.000 )
	@$(call masks_fault,via4_top,71/44,1,FAIL masks: layer via4 (71/44) changed,71/44 .* changed +xor +1\.000 )
	@$(call masks_fault,met2_top,69/20,0,PASS masks: changed met2,69/20 .* changed +xor +1\.000 )
	@$(call masks_fault,poly_tap_cell,66/20 --size 0.1 --cell sky130_fd_sc_hd__tapvpwrvgnd_1,1,FAIL masks: base layer poly (66/20) changed,66/20 .* changed +xor )
	@$(call masks_fault,areaid_top,81/14,1,FAIL masks: base layer areaid.lowTapDensity (81/14) changed,81/14 .* changed +xor +1\.000 )
	@echo "PASS the mask check fails on base layers and on via4, and passes met2 alone"
