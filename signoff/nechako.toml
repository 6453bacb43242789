# Nechako-VTC rev A, flat block nechako
include = ["signoff/nechako.limits.toml", "signoff/nechako_common.toml"]
design = "design.json"

# The build folder can be pointed elsewhere with -D build=FOLDER for a trial layout.
[vars]
build = "build/nechako"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nechako_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nechako_shift.sdc"]
