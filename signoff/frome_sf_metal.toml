include = ["signoff/frome_sf.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_800.modes.toml",
           "signoff/frome_sf_metal.layout.toml"]
design = "metal/design.json"

# FAULTS
# The metal stage's own checks, each on one input of the copy that tests/faults/damage.py
# damages: instances added to the stepping's layout, which no metal change may add, and an
# output buffer swapped for an inverter in its routed netlist.
[[fault]]
name = "metal_cells_added"
build = "python3 tests/faults/damage.py eco-count --base build/frome_sf/6_final.def --eco-def build/metal/6_final.def"
command = "make metal-count THREADS=3"
says = "eco-count: FAIL"
needs = ["build/frome_sf/6_final.def", "build/metal/6_final.def"]

[[fault]]
name = "metal_inverted_output"
build = "python3 tests/faults/damage.py eco-output --netlist build/metal/6_final.v"
command = "make metal-equiv-final THREADS=3"
says = "build/metal/equiv_netlist.v: exit 1"
needs = ["build/metal/6_final.v", "build/metal/synth.v"]
