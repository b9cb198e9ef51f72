# PINS AND SCAN CHAINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# GLOBAL PLACEMENT
# Cells cover about an eighth of the room beside the macros, so the density is the placer's
# target and not the utilization.
export PLACE_DENSITY = 0.55
# Four sites of padding on each side of a cell thin out the correction array and the
# correlator, where horizontal routes overflowed (Global-route congestion, in runs/).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 4
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The routability mode inflates cells until the placer's own congestion estimate (the mean
# of the worst few percent of routing edges) falls to this ratio; its default of 1.01 left
# one track of overflow at the history SRAM's north-west corner.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# LEGALIZATION
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
