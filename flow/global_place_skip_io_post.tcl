source $::env(TSC_FLOW_DIR)/spares.tcl
source $::env(TSC_FLOW_DIR)/scan_stitch.tcl
