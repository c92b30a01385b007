# FINAL FILES
[files]
synth = "build/eco/synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# FROZEN BASE
# The ECO starts from the base revision's routed layout (its final DEF, which sign-off reads in
# place of the layout tool's database) and keeps its ports, pins, outline, placement and clock tree.
# Added cells (the patch's gates, its hold buffers and the fill around them) move no start cell,
# so only the clock tree's new sinks are excepted: the snoop_first flop of each thread, on the
# clock leaf of that thread's transaction registers.
[frozen]
start = "build/frome_sf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_conflict.snoop_first*"]
reason = "the ECO's eight new flops, one per thread, are new sinks of existing clock leaves"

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
