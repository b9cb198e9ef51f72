source $::env(TSC_FLOW_DIR)/padding.tcl

# ROUTING CAPACITY
# Set here and not at the floorplan, because the placer reads the same adjustments and would
# inflate the cells by them. The lower layers carry the cell pins and rails, met4 the straps.
# met1 keeps 75% of its tracks: with 70% the one gcell edge over capacity at the end of the
# stage was on met1, one track over, with real tracks free and met1 at 21% use overall.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN ENABLE
# The case analysis on scan_en is lifted while the stage repairs against the global routes,
# so that the scan_en tree is sized on routed wires and shift paths get hold repair too; the
# antenna hook sets it again.
unset_case_analysis [get_ports scan_en]
