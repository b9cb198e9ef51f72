estimate_parasitics -global_routing
source [file join $::env(TSC_GRADE_DIR) clock_prebalance.tcl]
source [file join $::env(TSC_FLOW_DIR) global_route_post.tcl]
