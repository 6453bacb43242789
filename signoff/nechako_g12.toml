# Nechako-VTC rev A at 1.2 GHz: the same layout as nechako, at 833 ps
include = ["signoff/nechako_g12.limits.toml", "signoff/nechako_common.toml"]
design = "design_g12.json"

# The build folder can be pointed elsewhere with -D build=FOLDER for a trial layout.
[vars]
build = "build/nechako"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Rev A has no frozen table. Release 1.3 held its base layers, placement, ports, pins and outline
# to release 1.2's routed rev A, since it was a metal-only change on those masks. This release is a
# new base: the change is synthesized into the logic, every flop is scanned and the spare islands
# are placed again, so every cell and every layer differs from release 1.3, and only the outline,
# pins, macro places and power grid are kept, by the floorplan scripts.

[[mode]]
name = "func"
sdc = ["constraints/nechako_g12_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nechako_shift.sdc"]
