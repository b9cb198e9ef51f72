# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# CLK TREE
# A clock gate's own delay is skew between its clock pin and its registers, so each gate
# is copied down to two registers. Leaves drive at most 24 registers within 120 um
# (width plus height), spine buffers at most 16 leaves and gates within 350 um, and each
# spine driver at most 6 spine buffers and feeds within 700 um. The smaller spine and driver
# groups, and clkbuf_16 for spine buffers of six loads or more, took the latest sink before
# balancing from 3.31 to 3.02 ns at ss on the placed trials, which the balance's delay cells
# would otherwise have to make up at every other sink.
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
# Spine drivers farther than this from the clock pin, west or east, hang on a trunk buffer of
# their own.
export CLOCK_TRUNK_REACH = 900
# A trunk buffer drives at most six spine drivers, and one to a far driver only that driver.
# With the drivers at their groups' centres, trunk nets of five to eight drivers gave 0.76 to
# 0.81 ns of slew at ss, over the 0.75 ns limit. The far drivers set the latest sink, so their
# branches are kept light at every level: one driver a far trunk, at most three spine buffers
# a far driver and eight leaves or gates a far spine buffer. With the root buffer below, that
# took the latest clk sink at ss from 3.71 to 3.42 ns (own clock check) and the balance's
# delay cells from 1,817 to 1,372, on one netlist.
export CLOCK_TRUNK_LOADS = 6
export CLOCK_FAR_TRUNK_LOADS = 1
export CLOCK_FAR_SPINE_RUN = 3
export CLOCK_FAR_SPINE_LOADS = 8
# The trunk buffers hang on a root buffer beside the pin rather than on the port: with nine
# trunk buffers on the port's 430 um net, their inputs read 0.70 ns of slew at ss.
export CLOCK_ROOT_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_SRAM_CELL = sky130_fd_sc_hd__clkbuf_8
# Feed of a gate copy at a table's port-1 clock pin, about 400 um from the band.
export CLOCK_FEED_CELL = sky130_fd_sc_hd__clkbuf_16

# Pairs of least load count and cell: a buffer takes the first cell whose count it reaches.
export CLOCK_LEAF_SIZES = 16 sky130_fd_sc_hd__clkbuf_16 8 sky130_fd_sc_hd__clkbuf_8 4 sky130_fd_sc_hd__clkbuf_4 \
  0 sky130_fd_sc_hd__clkbuf_2
export CLOCK_SPINE_SIZES = 6 sky130_fd_sc_hd__clkbuf_16 3 sky130_fd_sc_hd__clkbuf_8 2 sky130_fd_sc_hd__clkbuf_4 \
  0 sky130_fd_sc_hd__clkbuf_2
export CLOCK_DRIVER_SIZES = 4 sky130_fd_sc_hd__clkbuf_16 2 sky130_fd_sc_hd__clkbuf_8 0 sky130_fd_sc_hd__clkbuf_4
export CLOCK_LEAF_SINKS = 24
export CLOCK_LEAF_SPAN = 120
export CLOCK_GATE_SINKS = 2
export CLOCK_SPINE_LOADS = 16
export CLOCK_SPINE_SPAN = 350
export CLOCK_DRIVER_SPAN = 700
export CLOCK_DRIVER_SLEW = 0.35
export CLOCK_SPINE_RUN = 6

# Timing is repaired in the hook, after the constraints are read again against the tree.
export SKIP_CTS_REPAIR_TIMING = 1
