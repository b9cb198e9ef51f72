set spare_pass cover
source $::env(TSC_FLOW_DIR)/spares.tcl
source $::env(TSC_FLOW_DIR)/scan_splice.tcl
