# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# CLK TREE
# A clock gate's own delay is skew between its clock pin and its registers, so each gate
# is copied down to two registers. Leaves drive at most 24 registers within 120 um
# (width plus height), spine buffers at most 16 leaves and gates within 500 um, and each
# spine driver at most 8 spine buffers.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
# Spine drivers farther than this from the clock pin, west or east, hang on a trunk buffer of
# their own.
export CLOCK_TRUNK_REACH = 900
export CLOCK_SRAM_CELL = sky130_fd_sc_hd__clkbuf_8

# Pairs of least load count and cell: a buffer takes the first cell whose count it reaches.
export CLOCK_LEAF_SIZES = 16 sky130_fd_sc_hd__clkbuf_16 8 sky130_fd_sc_hd__clkbuf_8 4 sky130_fd_sc_hd__clkbuf_4 \
  0 sky130_fd_sc_hd__clkbuf_2
export CLOCK_SPINE_SIZES = 10 sky130_fd_sc_hd__clkbuf_16 5 sky130_fd_sc_hd__clkbuf_8 2 sky130_fd_sc_hd__clkbuf_4 \
  0 sky130_fd_sc_hd__clkbuf_2
export CLOCK_DRIVER_SIZES = 4 sky130_fd_sc_hd__clkbuf_16 2 sky130_fd_sc_hd__clkbuf_8 0 sky130_fd_sc_hd__clkbuf_4
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN = 120
export CLOCK_GATE_SINKS = 2
export CLOCK_SPINE_LOADS = 16
export CLOCK_SPINE_SPAN = 500
export CLOCK_SPINE_RUN = 8

# Timing is repaired in the hook, after the constraints are read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
