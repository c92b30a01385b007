include = ["signoff/frome_sf.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_800.modes.toml",
           "signoff/frome_sf_eco.layout.toml"]
design = "eco/design.json"

# FAULTS
# Each own check of the ECO, on one input of the copy that tests/faults/damage.py damages. The
# layout targets are told to take the final files as they stand (-o), since the copy holds no
# stamps of the base's flow and make would otherwise rebuild both layouts. The proof of the
# routed netlist loses its last result first, since make would otherwise keep it.
[[fault]]
name = "cells_over_budget"
build = "python3 tests/faults/damage.py eco-count"
command = "make eco-count THREADS=3"
says = "over the budget of 200"
needs = ["build/frome_sf/6_final.def", "build/eco/6_final.def"]

[[fault]]
name = "eco_slvt_cells"
build = "python3 tests/faults/damage.py slvt-share --netlist build/eco/6_final.v"
command = "make eco-layout-checks THREADS=3"
says = "slvt-share: FAIL"
needs = ["build/eco/6_final.v", "build/eco/6_final.odb", "build/eco/6_final.spef", "build/eco/6_final.def"]

[[fault]]
name = "eco_cells_placed_twice"
build = "python3 tests/faults/damage.py utilization --def-file build/eco/6_final.def"
command = "make eco-layout-checks THREADS=3"
says = "utilization: FAIL"
needs = ["build/eco/6_final.v", "build/eco/6_final.odb", "build/eco/6_final.spef", "build/eco/6_final.def"]

[[fault]]
name = "moved_sram"
build = "python3 tests/faults/damage.py floorplan-sram"
command = "make check-floorplan FLOORPLAN_DEF=build/eco/6_final.def ECO_REGION_DEF=build/frome_sf/6_final.def -o build/eco/6_final.def THREADS=3"
says = "FAIL sram_pairs"
needs = ["build/frome_sf/6_final.def", "build/eco/6_final.def"]

[[fault]]
name = "inverted_register_input"
build = "python3 tests/faults/damage.py eco-netlist"
command = "rm -f build/eco/6_final_proof.txt && make eco-prove -o build/eco/6_final.v THREADS=3"
says = "the netlists differ: 1 changed register inputs"
needs = ["build/eco/6_final.v", "build/eco/synth.v"]

[[fault]]
name = "inverted_output"
build = "python3 tests/faults/damage.py eco-output"
command = "make eco-equiv-final THREADS=3"
says = "build/eco/6_final.v: exit 1"
needs = ["build/eco/6_final.v"]
