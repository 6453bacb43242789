# Nechako-VTC rev A, flat block nechako
include = ["signoff/nechako.limits.toml", "signoff/nechako_common.toml"]
design = "design.json"

# Release 1.3: the release 1.3 RTL's netlist, and release 1.2's routed layout with the spare patch
# in metal. The folders can be pointed elsewhere with -D build=FOLDER or -D base=FOLDER for a trial.
[vars]
build = "build/nechako_1_3"
base = "build/nechako"

[files]
synth = "$build/1_synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The change uses spares that release 1.2 placed, and wires them in V1 and the metal above, so
# every cell stays where release 1.2 has it and the base masks are not made again.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "ports", "pins", "outline"]
reason = "release 1.3 is a metal-only functional change on release 1.2's routed rev A, built from its spare cells"

[[mode]]
name = "func"
sdc = ["constraints/nechako_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nechako_shift.sdc"]
