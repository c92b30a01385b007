source flow/settings.tcl
load_stage $build_dir/3_pdn.odb

# The scan enable keeps its direct wiring here. Its buffer tree is built once the chains are
# stitched, so repair must not build one around the placeholder SI connections.
set_dont_touch [get_nets scan_en]

# CHECKS
set faults [expr {[check_constraints] + [check_macros] + [check_supplies]}]
if {$faults} {
    error "placement stopped: $faults constraint, macro or supply faults"
}

# GLOBAL PLACEMENT
# Timing-driven at the slow corner with ideal clocks, since the tree comes later.
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

unset_dont_touch [get_nets scan_en]
write_stage 4_global_place
