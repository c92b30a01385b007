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
# Hold is left to the round on extracted wires, whose figures are the final ones. Setup
# repair runs only where setup is under its margin, because setup repair also repairs hold first.
global_route -start_incremental
repair_design
if {[worst_slack -max] < $setup_margin} {
    set before [hold_cell_count]
    repair_timing -setup -setup_margin $setup_margin
    report_hold_cells "global routes, setup repair" $before
}
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
puts "After repair on global routes:"
report_clock_spread
report_corner_slack

# DETAILED ROUTE
detailed_route -output_drc $build_dir/5_3_route_drc.rpt {*}[route_time_options $route_time_limit] -verbose 1
puts "Router violations: [count_markers $build_dir/5_3_route_drc.rpt]"

# HOLD ON EXTRACTED WIRES
# The ends that the tree stage left under the hold margin, or that routing took under it, are
# padded here on extracted wires and routed again.
extract_wires $build_dir/5_3_route.spef
puts "After detailed route, extracted:"
report_clock_spread
report_corner_slack

if {[worst_slack -min] < $hold_margin} {
    global_route -start_incremental
    repair_hold "extracted wires"
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
    detailed_route -output_drc $build_dir/5_3_route_drc.rpt {*}[route_time_options $route_time_limit] -verbose 1

    extract_wires $build_dir/5_3_route.spef
    puts "After the hold round, extracted:"
    report_clock_spread
    report_corner_slack
}
report_hold_cells "routed design" [hold_cell_count]
puts "Router violations: [count_markers $build_dir/5_3_route_drc.rpt]"

write_stage 5_3_route
