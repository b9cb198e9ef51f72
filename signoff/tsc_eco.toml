include = ["signoff/tsc_eco.limits.toml", "signoff/tsc.common.toml"]
design = "eco/tsc_m1.design.json"

[files]
synth = "build/tsc_m1/synth/tsc.v"
def = "build/tsc_eco/final.def"
gds = "build/tsc_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsc_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_shift.sdc"]


# LATE CHANGE
# The revision is made on the routed database of tsc_m1, so it carries CONTROL.BW_HOLD. Only
# sizes and buffers may change in the logic, and the clock tree, the outline and the pins stay
# as they are.
[frozen]
start = "build/tsc_m1/final.def"
keep = ["clock_tree", "outline", "pins", "logic"]
except = ["pt_out_data*"]
reason = "the top level's next floorplan takes the pass-through outputs on the north edge above the north-east region"

# LATE CHANGE GOALS
# At most 3% of the start's 41,232 standard cells other than fill, decap and tap cells are
# added, resized or moved, and no register is added to the 4,480 of tsc_m1 (BW_HOLD included;
# no unused spare flop counts). The cell count is the late change stage's, on tsc_m1.
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1236

[[goal]]
figure = "registers"
max = 4480
