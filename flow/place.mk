# PINS, SPARE CELLS AND SCAN CHAINS
# The spare groups are placed and fixed after the first global placement, ahead of the scan
# stitch, so that their flops join the chains. A cover pass after the final global placement
# adds groups where cells have moved out of reach, and splices their flops into the chains.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_skip_io_post.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# SPARE CELLS
# Groups stand on a grid of 280 um squares where a square holds 40 cells or more, so that
# any cell is within about 300 um of one; the control units' registers get groups within
# 150 um. Only groups within a leaf's span (120 um) of a clk register hold flops, so that no
# spare flop becomes the earliest or latest clk sink. The first pass runs before the pins are
# placed, while the port registers still stand anywhere: a group that two port registers
# placed within 83 um got flops, which stood 147.2 um from the nearest clk register on run 98.
# So a group holds flops only where four clk registers stand within 85% of that span.
export SPARE_PITCH = 280
export SPARE_LEAST_CELLS = 40
export SPARE_CONTROL_REACH = 150
export SPARE_CELL_REACH = 300
export SPARE_FLOP_REACH = 120
export SPARE_FLOP_MARGIN = 0.85
export SPARE_FLOP_NEIGHBOURS = 4
export SPARE_ROW_SPAN = 40
# The cover pass on the final global placement aims at 85% of each reach (128 um and 255 um),
# for the cells that legalization, the tree and repair add or move afterwards.
export SPARE_COVER_MARGIN = 0.85
# The cover pass measures a cell that global placement left over a macro at the macro's edge,
# covers each macro channel at its centre with a group of buffers and inverters, and keeps the
# other groups out of the channels. The timing repair after the pass puts buffers of the
# macros' pins in the channels: a table's read-data buffer stood 390 um from the nearest group.
export SPARE_COVER_CHANNELS = 1
# The CONTROL.BW_HOLD patch cuts the rise and fall conditions by the select logic of the
# bandwidth estimates, and joins the engine's write enable, read decode, request data and
# response bit. Its groups, with three more AND2, two more OR2 and two more buffers, stand by
# the gates that drive the rise and fall conditions of channels 1 and 2, 3 to 5 and 6 and 7,
# and by the instances that the patterns name (backslashes taken out of the names, ? for an
# opening bracket). The conditions' gates are mostly of drive 1 and take about 80 um of new
# wire at ss within the slew limit; groups by the estimate registers stood 104 um or more
# from them on run 98. The cover pass adds a patch group where one of those gates stands more
# than 40 um from every group, since they move by up to 100 um after the first pass.
export SPARE_PATCH_CHANNELS = {1 2} {3 4 5} {6 7}
export SPARE_PATCH_INSTANCES = u_cfg_engine.u_control_gate.* u_cfg_engine.request_address?0]* \
  u_cfg_engine.request_data?1]* u_resp_fifo.storage?0]?1]*
export SPARE_PATCH_CELLS = and2_1 and2_1 and2_1 or2_1 or2_1 buf_4 buf_4
export SPARE_PATCH_REACH = 40
export SPARE_ENGINE_REACH = 100
export SPARE_ENGINE_CELLS = mux2_1 and2_1 or2_1 buf_4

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
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_pre.tcl
