include = ["signoff/frome_sf.limits.toml", "signoff/frome_sf.common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# FROZEN BASE
# The ECO starts from the base revision's routed layout (its final DEF, which sign-off reads in
# place of the layout tool's database) and keeps its ports, pins, outline, placement and clock tree. Only the ECO's own instances may differ: the snoop_first flop of each
# thread (new clock sinks on the leaf of that thread's transaction registers), the gates of the
# patch (eco_cell_*) and the fill that the ECO stage puts back around them (ECO_FILLER_*).
[frozen]
start = "build/frome_sf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_conflict.snoop_first*", "eco_cell_*", "ECO_FILLER_*"]
reason = "the ECO's new flops, its gates in the ECO region, and the fill put back around them"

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
