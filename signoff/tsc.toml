include = ["signoff/tsc.limits.toml", "signoff/tsc.common.toml"]
design = "design.json"

[files]
synth = "build/tsc/synth/tsc.v"
def = "build/tsc/final.def"
gds = "build/tsc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsc_shift.sdc"]

