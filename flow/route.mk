# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The hook repairs antennas with a margin, in place of the stage's own repair.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# CLK BALANCE
# The balance's window ends this far above the latest sink and is this wide. Placed and
# extracted, the delay chains come out up to 0.21 ns above the window's top (run of commit
# 59b09a0: window 2.879 to 3.379 ns at global route, clk sinks 2.869 to 3.532 ns at ss in the
# own check, 0.663 ns of skew against the 0.6 ns limit and 3.532 ns of insertion against
# 3.5), so the window ends 50 ps above the latest sink and is 0.4 ns wide.
export CLOCK_BALANCE_ABOVE = 0.05
export CLOCK_BALANCE_WIDTH = 0.4
