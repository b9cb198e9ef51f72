# CLK BALANCE
# Balanced on the global routes, whose clock delays follow the extracted wires to within
# about 25 ps apart from a common offset, where the placement estimates missed the long
# trunk and spine nets by up to 0.2 ns (the west came out earlier and the east later).
estimate_parasitics -global_routing
source $::env(TSC_FLOW_DIR)/clock_prebalance.tcl
source $::env(TSC_FLOW_DIR)/clock_balance.tcl

# REPAIR AFTER THE BALANCE
# The tool's make include may add options of its own repair (TSC_REPAIR_TIMING_ARGS).
set repair_args [expr {[info exists ::env(TSC_REPAIR_TIMING_ARGS)] ? $::env(TSC_REPAIR_TIMING_ARGS) : {}}]
repair_timing_helper {*}$repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(TSC_FLOW_DIR)/antennas.tcl
