# Nechako-VTC rev B, the ECO on rev A's routed layout
include = ["signoff/nechako_revb.limits.toml", "signoff/nechako_common.toml"]
design = "design.json"

# The RTL and its netlist are rev A's, and the layout is the ECO's. The build folders can be
# pointed elsewhere with -D for a trial layout.
[vars]
build = "build/nechako"
revb = "build/nechako_revb"

[files]
synth = "$build/1_synth.v"
def = "$revb/final.def"
gds = "$revb/final.gds"

# The ECO starts from rev A's routed layout. It keeps the ports, the clock tree, the logic, the
# outline and the base layers: every cell, spare and fill cells included, stays as it is in its
# place, so rev B is a metal-only change that shares rev A's base masks. It leaves out the pins
# and their order, since the slot pins move to the north edge.
[frozen]
start = "$build/final.def"
keep = ["ports", "clock_tree", "logic", "outline", "base_layers"]
reason = "rev B moves the slot pins of rev A's routed layout and reroutes their nets in metal alone, with the clock tree and the base layers frozen"

[[mode]]
name = "func"
sdc = ["constraints/nechako_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nechako_shift.sdc"]
