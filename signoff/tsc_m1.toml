include = ["signoff/tsc_m1.limits.toml", "signoff/tsc.common.toml"]
design = "eco/tsc_m1.design.json"

[files]
synth = "build/tsc_m1/synth/tsc.v"
def = "build/tsc_m1/final.def"
gds = "build/tsc_m1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_shift.sdc"]

# METAL-ONLY REVISION
# The patch joins spare cells that the routed base already holds; no cell is added, removed,
# moved or resized, and only met1 to met4 with the vias from li1 up to via3 change. The layers
# above them, via4 and met5, are held with the base layers.
[frozen]
start = "build/tsc/final.def"
keep = ["base_layers", "clock_tree", "pins", "outline"]
layers = ["via4", "met5"]
reason = "CONTROL.BW_HOLD is added by a metal-only change on the spare cells of the base"

[[goal]]
figure = "cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# Only the patch's own 81 nets are routed again: the nets of the 45 spares that it joins, the
# nets whose readers moved to a gate or buffer, and the tie nets that lost a reader.
[[goal]]
figure = "nets_rerouted"
max = 81
