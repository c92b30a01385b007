include = ["signoff/frome_sf.limits.toml", "signoff/frome_sf.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# FROZEN BASE
# The ECO starts from the base revision's routed database and keeps its ports, pins, outline,
# placement and clock tree. Only the ECO's own instances, all named eco_*, may differ: the
# commit-pending flop of each thread (new clock sinks on the leaf of that thread's transaction
# registers) and the gates and hold buffers of the patch (new cells in the reserved region).
[frozen]
start = "build/frome_sf/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco_*"]
reason = "the ECO's new flops, gates and hold buffers, all placed in the ECO region and named eco_*"

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 200
