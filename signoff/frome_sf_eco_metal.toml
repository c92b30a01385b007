include = ["signoff/frome_sf.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_800.modes.toml",
           "signoff/frome_sf_eco_metal.layout.toml"]
design = "metal/eco_design.json"

# FAULTS
# The metal stage's own checks, each on one input of the copy that tests/faults/damage.py
# damages: instances added to the stepping's layout, which no metal change may add, and an
# output buffer swapped for an inverter in its routed netlist.
[[fault]]
name = "eco_metal_cells_added"
build = "python3 tests/faults/damage.py eco-count --base build/eco/6_final.def --eco-def build/eco_metal/6_final.def"
command = "make metal-count METAL_DIR=build/eco_metal METAL_BASE_DIR=build/eco THREADS=3"
says = "eco-count: FAIL"
needs = ["build/eco/6_final.def", "build/eco_metal/6_final.def"]

[[fault]]
name = "eco_metal_inverted_output"
build = "python3 tests/faults/damage.py eco-output --netlist build/eco_metal/6_final.v"
command = "make metal-equiv-final METAL_DIR=build/eco_metal METAL_BASE_DIR=build/eco THREADS=3"
says = "build/eco_metal/equiv_netlist.v: exit 1"
needs = ["build/eco_metal/6_final.v", "build/eco_metal/synth.v"]
