include = ["signoff/frome_sf.limits.toml", "signoff/frome_sf.common.toml", "signoff/frome_sf_800.modes.toml",
           "signoff/frome_sf.layout.toml"]
design = "design.json"

# FAULTS
# Each own check of the base, on one input of the copy that tests/faults/damage.py damages.
# The copy holds the final layout without the flow's stamps, so the floorplan check is told to
# take the DEF as it stands (-o); otherwise make would rebuild the layout from synthesis.
[[fault]]
name = "trace_digest"
build = "python3 tests/faults/damage.py trace-digest"
command = "make trace-match THREADS=3"
says = "trace-match: FAIL 1 of"

[[fault]]
name = "register_without_reset"
build = "python3 tests/faults/damage.py four-state"
command = "make four-state THREADS=3"
says = "FOUR-STATE FAIL"
needs = ["build/frome_sf/6_final.v"]

[[fault]]
name = "slvt_cells"
build = "python3 tests/faults/damage.py slvt-share"
command = "make slvt-share THREADS=3"
says = "slvt-share: FAIL"
needs = ["build/frome_sf/6_final.v"]

[[fault]]
name = "cells_placed_twice"
build = "python3 tests/faults/damage.py utilization"
command = "make utilization THREADS=3"
says = "utilization: FAIL"
needs = ["build/frome_sf/6_final.def"]

[[fault]]
name = "skewed_clock_leaf"
build = "python3 tests/faults/damage.py clock-skew"
command = "make clock-check GRADE=800 THREADS=3"
says = "clock-check: FAIL in mode func shift"
needs = ["build/frome_sf/6_final.odb", "build/frome_sf/6_final.spef", "build/frome_sf/6_final.v"]

[[fault]]
name = "hold_cells_over_goal"
build = "python3 tests/faults/damage.py hold-count"
command = "make hold-count THREADS=3"
says = "hold-repair instances, over the goal of 1200"
needs = ["build/frome_sf/6_final.v"]

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/damage.py floorplan-pin"
command = "make check-floorplan FLOORPLAN_DEF=build/frome_sf/6_final.def -o build/frome_sf/6_final.def THREADS=3"
says = "FAIL pin_sides"
needs = ["build/frome_sf/6_final.def"]

[[fault]]
name = "pin_off_the_reference"
build = "python3 tests/faults/damage.py floorplan-pin"
command = "make floorplan-reference THREADS=3"
says = "floorplan-reference: FAIL pin snp_req_valid port 0 moved"
needs = ["build/frome_sf/6_final.def"]

[[fault]]
name = "rtl_off_the_freeze"
build = "python3 tests/faults/damage.py idle-recall-address"
command = "make freeze-compare THREADS=3"
says = "runs differ from the RTL of 9926252"

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/damage.py scan-chain"
command = "make scan-shift THREADS=3"
says = "SCAN-SHIFT FAIL 1 of 8 chains"
needs = ["build/frome_sf/6_final.v"]
