source flow/settings.tcl
load_clocked_stage $build_dir/5_2_cts.odb
set_thread_count $route_threads
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

file delete $build_dir/5_3_congestion.rpt
global_route -congestion_report_file $build_dir/5_3_congestion.rpt -verbose
puts "Global route overflow: [count_markers $build_dir/5_3_congestion.rpt] gcell edges over the adjusted capacity"

estimate_parasitics -global_routing
puts "After global route:"
report_clock_spread
report_corner_slack

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair on global routes:"
report_clock_spread
report_corner_slack
puts "Hold buffers added on global routes: $hold_buffers"

# DETAILED ROUTE
detailed_route -output_drc $build_dir/5_3_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
puts "Router violations: [count_markers $build_dir/5_3_route_drc.rpt]"

# HOLD ON EXTRACTED WIRES
# The estimates put the clock about 40 ps later than the routed tree, so hold that met on
# them can miss once the wires are extracted. Such ends are padded here and routed again.
extract_wires $build_dir/5_3_route.spef
puts "After detailed route, extracted:"
report_clock_spread
report_corner_slack

set eco_buffers 0
if {[worst_slack -min] < 0} {
    global_route -start_incremental
    set cells_before_hold [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin
    set eco_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    detailed_route -output_drc $build_dir/5_3_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

    extract_wires $build_dir/5_3_route.spef
    puts "After the hold round, extracted:"
    report_clock_spread
    report_corner_slack
}
puts "Hold buffers added on extracted wires: $eco_buffers"
puts "Router violations: [count_markers $build_dir/5_3_route_drc.rpt]"

write_stage 5_3_route
