# Nechako-VTC rev B, the ECO on rev A's routed layout
include = ["signoff/nechako_revb.limits.toml", "signoff/nechako.limits.toml", "signoff/nechako_common.toml"]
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

# The ECO starts from rev A's routed layout. It keeps the ports, the clock tree, the logic and the
# outline. It leaves out the netlist and the placement, since repair may size cells and add buffers
# (at most 2% of the instances added or moved, counted by the project's own script), and fill is
# laid again. It leaves out the pins and their order, since the slot pins move to the north edge.
[frozen]
start = "$build/final.def"
keep = ["ports", "clock_tree", "logic", "outline"]
reason = "rev B moves the slot pins of rev A's routed layout and repairs the paths that the move breaks, with the clock tree frozen"

[[mode]]
name = "func"
sdc = ["constraints/nechako_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nechako_shift.sdc"]
