include = ["signoff/tsc_100.limits.toml", "signoff/tsc.common.toml"]
design = "tsc_100/design.json"

# A trial's layout can be judged from a copy of its results: -D build=FOLDER.
[vars]
build = "tsc_100"

[files]
synth = "build/$build/synth/tsc.v"
def = "build/$build/final.def"
gds = "build/$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsc_100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_100_shift.sdc"]

# DROP-IN GRADE
# The grade is a new layout, not a change of the base, so only the die, the core and the pin
# shapes are held to the routed base.
[frozen]
start = "build/tsc/final.def"
keep = ["pins", "outline"]
reason = "tsc_100 replaces tsc in the top level without a change to the top's floorplan"
