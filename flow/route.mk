# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# The hook repairs antennas with a margin, in place of the stage's own repair.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# CLK BALANCE
# The balance's window ends this far above the latest sink. At 0.2 ns the spare-cell base got
# 1,466 delay cells against release 1.1's 958 and took 1.5 mW more on the workload; at 0.1 ns
# the skew after the post-route repair reached 0.62 ns (record Spare cells and the metal-only
# revision).
export CLOCK_BALANCE_ABOVE = 0.15
