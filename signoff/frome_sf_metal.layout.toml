# FINAL FILES
# The patched RTL's own synthesized netlist is the reference of the routed one.
[files]
synth = "build/metal/synth.v"
def = "build/metal/6_final.def"
gds = "build/metal/6_final.gds"

# FROZEN BASE LAYERS
# The stepping starts from the base revision's routed layout and changes metal and vias alone:
# the same cells in the same places, fill included, with the same ports, pins, outline and clock
# tree. The change's cells are spares that the base already holds.
[frozen]
start = "build/frome_sf/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
