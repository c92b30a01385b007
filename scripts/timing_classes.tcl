# Setup slack at SS by path class, on one stage's database: worst slack, total negative slack and
# failing endpoints for each class, each endpoint counted once by its worst path.
#
#   TIMING_CLASSES_DB     the database (a placement, clock tree or routed stage)
#   TIMING_CLASSES_SDC    the constraints (the grade's functional SDC)
#   TIMING_CLASSES_WIRES  placement (estimated from placement, clocks ideal, the default), tree
#                         (estimated from placement, clocks propagated), global_route (estimated
#                         from the route guides, clocks propagated) or a SPEF file (clocks propagated)
#   TIMING_CLASSES_OUT    optional: a TSV of every endpoint with its worst slack
#
# A class is decided by the worst path's start and end, in the order below; the first match wins.
source flow/settings.tcl

set database $::env(TIMING_CLASSES_DB)
set sdc_file $::env(TIMING_CLASSES_SDC)
set wires [expr {[info exists ::env(TIMING_CLASSES_WIRES)] ? $::env(TIMING_CLASSES_WIRES) : "placement"}]

if {$wires eq "placement"} {
    load_stage $database
    estimate_parasitics -placement
} else {
    read_libraries $netlist
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_layer_parasitics
    if {$wires eq "tree"} {
        estimate_parasitics -placement
    } elseif {$wires eq "global_route"} {
        estimate_parasitics -global_routing
    } else {
        read_spef $wires
    }
}

# name, start pattern, end pattern (Tcl string match on the pin or port name)
set classes {
    ring_crossing    {*u_ring_station*}          {*}
    ring_crossing    {*}                         {*u_ring_station*}
    ring_crossing    {ring_*}                    {*}
    sram_hash_index  {*u_sram*}                  {*result_sig_index*}
    sram_other       {*u_sram*}                  {*}
    mesh_inputs      {snp_*}                     {*}
    core_inputs      {upd*}                      {*}
    core_inputs      {tx_begin*}                 {*}
    core_inputs      {tx_commit*}                {*}
    abort_outputs    {*}                         {tx_abort*}
    abort_outputs    {*}                         {tx_committed*}
    south_outputs    {*}                         {snp_*}
    south_outputs    {*}                         {upd*_ready}
    eco_loop         {*}                         {*thread_epoch*}
    eco_loop         {*}                         {*tx_committed*}
    conflict_stage   {*u_conflict*}              {*}
    conflict_stage   {*}                         {*u_conflict*}
    signature        {*}                         {*u_signature*}
    bank             {*}                         {*u_bank*}
    other            {*}                         {*}
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e6]
set stats {}
set rows {}
foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set class unmatched
    foreach {name from to} $classes {
        if {[string match $from $start] && [string match $to $finish]} { set class $name; break }
    }
    lappend rows [list $class $slack $start $finish]
}

set order {}
foreach {name from to} $classes { if {$name ni $order} { lappend order $name } }
puts [format "%-16s %10s %12s %8s %8s" class "WNS (ps)" "TNS (ps)" failing "< 50 ps"]
foreach name $order {
    set worst ""
    set tns 0.0
    set failing 0
    set near 0
    foreach row $rows {
        lassign $row class slack
        if {$class ne $name} continue
        if {$slack < 50} { incr near }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set tns [expr {$tns + $slack}]; incr failing }
    }
    if {$worst eq ""} {
        puts [format "%-16s %10s %12s %8d %8d" $name "-" 0.0 0 0]
    } else {
        puts [format "%-16s %10.1f %12.1f %8d %8d" $name $worst $tns $failing $near]
    }
}
puts [format "all              %10.1f %12.1f" [worst_slack -max] [total_negative_slack -max]]

if {[info exists ::env(TIMING_CLASSES_OUT)]} {
    set channel [open $::env(TIMING_CLASSES_OUT) w]
    puts $channel "class\tslack_ps\tstart\tend"
    foreach row [lsort -real -index 1 $rows] { puts $channel [join $row \t] }
    close $channel
}
