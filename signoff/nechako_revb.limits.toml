# Nechako-VTC rev B: the specification's limits that differ from rev A's
# Read ahead of the rev A limits, so that these entries bind for the ports that they name.

# Vertex and slot streams, functional mode
[[timing.port]]
name = ["vtx*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["slot*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
