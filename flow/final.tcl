source flow/settings.tcl
load_clocked_stage $build_dir/5_3_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# OUTPUTS
# Written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/6_final.v

# CELLS
set counts {cells 0 taps 0 fill 0 macros 0}
set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$name eq $tap_master} {
        set kind taps
    } elseif {$name in $fill_cells} {
        set kind fill
    } else {
        set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Final cells: %d, %.1f um2; taps %d; fillers %d; macros %d" [dict get $counts cells] \
    [dict get $areas cells] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros]]
puts [format "Utilization: %.1f%% (cells, taps and macros over the %.0f um2 core)" \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}] $core_area]

# TIMING ON EXTRACTED WIRES
extract_wires $build_dir/6_final.spef
puts "Extracted, scan_en free:"
report_clock_spread
report_corner_slack

# Functional mode as sign-off reads it, with scan_en held at 0.
set_case_analysis 0 [get_ports scan_en]
puts "Extracted, functional mode:"
report_corner_slack
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_clock_latency -corner ss
report_clock_latency -corner ff
puts "Slew misses: [sta::max_slew_violation_count]; capacitance misses: [sta::max_capacitance_violation_count];\
 fanout misses: [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count $report_path_count -format end
    report_checks -path_delay min -corner $corner -group_path_count $report_path_count -format end
}
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout}
