source flow/settings.tcl
load_stage $build_dir/4_global_place.odb

# The scan enable keeps its direct wiring here. Its buffer tree is built once the chains are
# stitched, so repair must not build one around the placeholder SI connections.
set_dont_touch [get_nets scan_en]

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Setup repair repairs hold against the ideal clocks first, and its hold cells are counted.
estimate_parasitics -placement
set before [hold_cell_count]
repair_timing -setup -setup_margin $setup_margin
report_hold_cells "placement, setup repair" $before
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_master} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Placed cells: %d, %.1f um2, without %d taps (%.1f um2)" $cells $cell_area $taps $tap_area]
puts [format "Utilization: %.1f%% (cells, taps and macros over the %.0f um2 core)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
report_design_area
puts "Setup at SS, clocks ideal:"
report_worst_slack -max
report_tns
# Every scan_en pin misses its slew limit until the enable gets its tree, so only the
# count and the worst pin are reported here.
set slew_misses [sta::max_slew_violation_count]
set scan_pins [llength [get_pins -quiet -of_objects [get_nets scan_en]]]
puts "Slew misses: $slew_misses, of which at most [expr {$scan_pins + 1}] on scan_en;\
 capacitance misses: [sta::max_capacitance_violation_count]; fanout misses: [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count $report_path_count -format full -fields {slew cap fanout}

unset_dont_touch [get_nets scan_en]
write_stage 4_place 1
write_verilog -remove_cells [list $tap_master] $build_dir/4_place.v
