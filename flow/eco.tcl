source flow/settings.tcl
set base_dir [expr {[info exists ::env(ECO_BASE_DIR)] ? $::env(ECO_BASE_DIR) : "build/frome_sf"}]
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "$eco_dir/patch.txt"}]
set netlist $base_dir/6_final.v

load_clocked_stage $base_dir/6_final.odb
release_hook_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE
proc is_fill {inst} {
    global fill_cells
    return [expr {[[$inst getMaster] getName] in $fill_cells}]
}

set base_cells {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [is_fill $inst]]
}

# Worst slack into each group of registers that the patch changes, in functional mode as
# sign-off times it.
proc conflict_timing {label ends} {
    if {![llength $ends]} return
    set_case_analysis 0 [get_ports scan_en]
    foreach {corner delay} {ss max ff min} {
        set worst {}
        foreach path [find_timing_paths -to $ends -path_delay $delay -corner $corner -group_path_count 10000] {
            set slack [get_property $path slack]
            regsub {\[\d+\].*} [get_full_name [get_property $path endpoint]] {} group
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
        }
        dict for {group slack} $worst {
            puts [format "Conflict loop %s, %s at %s: %-32s %7.1f ps" $label \
                [expr {$delay eq "max" ? "setup" : "hold"}] [string toupper $corner] $group $slack]
        }
    }
    report_corner_slack
    unset_case_analysis [get_ports scan_en]
}

# PATCH
# The patch names its cells, nets and the base pins that move to new nets, in that order.
set records {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string match #* $line]} continue
    lappend records $line
}
close $channel

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}

# The conflict loop's thread registers, whose inputs the patch changes, for its timing before
# and after.
set changed_ends {}
foreach register {tx_abort tx_abort_cause tx_committed queue_snoop_aborted thread_epoch thread_active thread_flip} {
    set pins [get_pins -quiet "u_conflict.${register}\\\[*/D"]
    if {![llength $pins]} { error "no register u_conflict.$register in the base" }
    lappend changed_ends {*}$pins
}
read_spef $base_dir/6_final.spef
conflict_timing before $changed_ends

global_route -start_incremental

set new_cells {}
set patch_nets {}
set flops {}
set touched {}
set connected_nets {}
foreach record $records {
    switch [lindex $record 0] {
        net {
            odb::dbNet_create $block [lindex $record 1]
            lappend patch_nets [lindex $record 1]
        }
        flop {
            # Scan twin of the synthesized flop, as in the scan swap.
            lassign $record - name master reference
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
                error "patch: flop $name is a $master, which has no scan twin"
            }
            set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
            lappend new_cells [odb::dbInst_create $block $twin $name]
            lappend flops [list $name $reference]
        }
        cell {
            lassign $record - name master
            set cell_master [[ord::get_db] findMaster $master]
            if {$cell_master eq "NULL"} { error "patch: no master $master" }
            lappend new_cells [odb::dbInst_create $block $cell_master $name]
        }
        connect {
            lassign $record - name pin net_name
            set net [find_net $net_name]
            [[find_inst $name] findITerm $pin] connect $net
            lappend touched $net_name
            lappend connected_nets $net_name
        }
        rewire {
            lassign $record - name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [find_net $net_name]
            lappend touched [$old getName] $net_name
        }
        default {
            error "patch: cannot read '$record'"
        }
    }
}
puts "Patch: [llength $new_cells] cells, [llength $flops] of them flops, from $patch_file"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK AND SCAN
# A new flop takes the scan enable of the register named with it and follows it in its scan
# chain, so the other chains stay as they are. Its clock is the free-running clk leaf whose driver
# lies nearest the ECO region, where placement puts it, with at most eco_flops_per_leaf new
# flops on a leaf. On the spare base s09, three flops on the leaf of their registers drew that
# leaf's wire into the region, and they and that leaf's other sinks came out up to 350.4 ps late
# at SS, over the clock window's 350 ps.
set eco_blockage ""
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { set eco_blockage $blockage }
}
if {$eco_blockage eq ""} { error "no ECO region in the floorplan" }
set eco_box [$eco_blockage getBBox]
set region [list [$eco_box xMin] [$eco_box yMin] [$eco_box xMax] [$eco_box yMax]]
set middle [list [expr {([lindex $region 0] + [lindex $region 2]) / 2}] [expr {([lindex $region 1] + [lindex $region 3]) / 2}]]

# A net is a free-running leaf of the port when it clocks a register and its driver's input
# reaches the port through buffers and inverters alone; a clock gate on the way disqualifies it.
proc free_running_leaf {net port} {
    set clocks_register 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            set clocks_register 1
        }
    }
    if {!$clocks_register} { return 0 }
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $port}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return 0 }
        if {![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    if {![free_running_leaf $net $metal_clock]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre [$iterm getInst]] x y
            set distance [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1]) / double($dbu)}]
            lappend leaves [list $distance [$net getName]]
        }
    }
}
set leaves [lsort -real -index 0 $leaves]
if {![llength $leaves]} { error "no free-running $metal_clock leaf" }
set leaf_flops {}

set channel [open $base_dir/5_2_scan_chains.txt]
set chains {}
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line " "] chain position name
    dict lappend chains $chain $name
}
close $channel

proc chain_of {name} {
    global chains
    dict for {chain names} $chains {
        set position [lsearch -exact $names $name]
        if {$position >= 0} { return [list $chain $position] }
    }
    error "$name is in no scan chain"
}

foreach entry $flops {
    lassign $entry name reference
    set flop [find_inst $name]
    set leader [find_inst $reference]
    set net [[$leader findITerm SE] getNet]
    [$flop findITerm SE] connect $net
    lappend touched [$net getName]
    foreach leaf $leaves {
        lassign $leaf distance leaf_name
        if {![dict exists $leaf_flops $leaf_name] || [dict get $leaf_flops $leaf_name] < $eco_flops_per_leaf} break
    }
    dict incr leaf_flops $leaf_name
    [$flop findITerm CLK] connect [find_net $leaf_name]
    lappend touched $leaf_name

    lassign [chain_of $reference] chain position
    set names [dict get $chains $chain]
    if {$position + 1 < [llength $names]} {
        set follower [[find_inst [lindex $names [expr {$position + 1}]]] findITerm SI]
    } else {
        set follower ""
        foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set follower [[$iterm getInst] findITerm A] }
        }
    }
    set shift [$follower getNet]
    [$flop findITerm SI] connect $shift
    $follower disconnect
    $follower connect [[$flop findITerm QN] getNet]
    lappend touched [$shift getName] [[[$flop findITerm QN] getNet] getName]
    dict set chains $chain [linsert $names [expr {$position + 1}] $name]
    puts [format "Flop %s: clock %s, driver %.1f um from the ECO region's middle, chain %s after %s" $name $leaf_name \
        $distance $chain $reference]
}

# DEAD LOGIC
# Gates whose loads all moved to the patch are removed, and so on back along their inputs.
proc removable {inst} {
    set master [[$inst getMaster] getName]
    return [expr {![[$inst getMaster] isBlock] && ![regexp {^(SDF|DFF|ICG|TIE|TAPCELL|FILLER)} $master]
        && ![$inst isDoNotTouch]}]
}

set removed_cells {}
set pending [lsort -unique $touched]
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![removable $driver] || $driver in $new_cells} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [[$iterm getNet] getName] }
    }
    lappend removed_cells [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
set touched [lmap name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set net
}]
puts "Dead gates removed: [llength $removed_cells]"

# PLACEMENT
# Fillers give way in the ECO region, and each new cell starts at the middle of its base
# neighbours, held inside the region. Every other cell is locked while the new ones are legalized.
set removed_fill {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [lindex $region 0] || [$box xMin] >= [lindex $region 2]
            || [$box yMax] <= [lindex $region 1] || [$box yMin] >= [lindex $region 3]} continue
    lassign [$inst getLocation] x y
    lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
}

proc lock_base {} {
    global block new_cells
    set new {}
    foreach inst $new_cells { dict set new [$inst getName] 1 }
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $statuses
}

proc unlock_base {statuses} {
    global block
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
        }
    }
}

set clock_and_scan [concat [lmap entry $flops {[[find_inst [lindex $entry 0]] findITerm CLK] getNet}] \
    [lmap entry $flops {[[find_inst [lindex $entry 0]] findITerm SE] getNet}]]
set spots {}
foreach inst $new_cells { dict set spots [$inst getName] $middle }
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $clock_and_scan} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $spots [$neighbour getName]]} {
                    lassign [dict get $spots [$neighbour getName]] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            set x [expr {min(max($sum_x / $count, [lindex $region 0]), [lindex $region 2])}]
            set y [expr {min(max($sum_y / $count, [lindex $region 1]), [lindex $region 3])}]
            dict set spots [$inst getName] [list $x $y]
        }
    }
}

set statuses [lock_base]
foreach inst $new_cells {
    $inst setLocation {*}[dict get $spots [$inst getName]]
    $inst setPlacementStatus PLACED
}

# The legalizer and the placement check take the region's partial blockage for a full one, so
# the blockage goes once the ECO takes the region, and fill closes what is left of it.
odb::dbBlockage_destroy $eco_blockage
detailed_placement
unlock_base $statuses

# Fillers that no new cell overlaps go back as they were.
set restored 0
set occupied [lmap inst $new_cells {$inst getBBox}]
foreach entry $removed_fill {
    lassign $entry name master x y orient x0 y0 x1 y1
    set clear 1
    foreach box $occupied {
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
            set clear 0
            break
        }
    }
    if {!$clear} continue
    set filler [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    incr restored
}
puts "Fillers in the ECO region: [llength $removed_fill] lifted, $restored put back"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FAR LOADS
# A base net that the patch loads from afar gets a buffer beside its driver for the new loads,
# so that the base's driver, often a small repair inverter, keeps its own short wire. Fillers
# around the driver give way for it, and fill closes the rest at the end.
proc lift_fill_near {x y reach} {
    global block
    set lifted 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach} continue
        odb::dbInst_destroy $inst
        incr lifted
    }
    return $lifted
}

set far_buffers {}
set new_names [lmap inst $new_cells {$inst getName}]
foreach net_name [lsort -unique $connected_nets] {
    set net [find_net $net_name]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        if {[[$iterm getInst] getName] ni $new_names} continue
        lappend far_loads $iterm
    }
    if {$driver eq "" || $driver in $new_cells || ![llength $far_loads]} continue
    lassign [centre $driver] driver_x driver_y
    set distance 0
    foreach iterm $far_loads {
        lassign [centre [$iterm getInst]] x y
        set distance [expr {max($distance, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$distance < $eco_far_load * $dbu} continue
    lift_fill_near $driver_x $driver_y [expr {int($eco_fill_reach * $dbu)}]
    set index [llength $far_buffers]
    set pins [lmap iterm $far_loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell $eco_far_buffer -load_pins $pins \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name eco_far_buffer_$index -net_name eco_far_net_$index]
    lappend far_buffers $buffer
    lappend new_cells $buffer
    lappend touched $net [[$buffer findITerm Y] getNet]
    puts [format "Far loads: %s, %d new loads up to %.1f um from %s, buffered by %s" $net_name \
        [llength $far_loads] [expr {double($distance) / $dbu}] [$driver getName] [$buffer getName]]
}
if {[llength $far_buffers]} {
    set statuses [lock_base]
    detailed_placement
    unlock_base $statuses
    global_connect
    check_placement -verbose
}

# SETUP ON THE PATCH
# Only the patch's own cells may be sized or swapped to SLVT, and only its own nets buffered.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
puts "Placed patch, estimated wires:"
conflict_timing placed $changed_ends
set_dont_touch [get_nets *]
unset_dont_touch [get_nets -quiet [concat eco_net_* eco_far_net_*]]
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
set statuses [lock_base]
repair_timing -setup -skip_pin_swap -skip_gate_cloning
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend new_cells $inst }
}
detailed_placement
unlock_base $statuses
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
unset_case_analysis [get_ports scan_en]
global_connect
check_placement -verbose
puts "Repaired patch, estimated wires:"
conflict_timing repaired $changed_ends
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
    }
}
set touched [lsort -unique $touched]

# ROUTE
# Nets whose pins changed lose their wires and are routed again.
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "Nets rerouted: [llength $touched]"

proc count_markers {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
set drc_report $eco_dir/6_final_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report {*}[route_time_options $route_time_limit] -verbose 1
puts "Router violations: [count_markers $drc_report]"

# HOLD ON EXTRACTED WIRES
# The base meets the hold margin, so an end under it here lies on the patch's paths. Repair
# may buffer only the patch's own nets and the new flops' shift inputs, and moves no base cell.
extract_wires $eco_dir/6_final.spef
puts "After the ECO route, extracted:"
report_corner_slack

set hold_buffers {}
if {[worst_slack -min] < $hold_margin} {
    set repair_nets [get_nets eco_net_*]
    set repair_wires [lmap name $patch_nets {find_net $name}]
    foreach entry $flops {
        lappend repair_nets [get_nets -of_objects [get_pins "[lindex $entry 0]/SI"]]
        lappend repair_wires [[[find_inst [lindex $entry 0]] findITerm SI] getNet]
    }
    set_dont_touch [get_nets *]
    unset_dont_touch $repair_nets
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells [lmap inst $new_cells {$inst getName}]]
    set cells_before {}
    foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

    global_route -start_incremental
    set statuses [lock_base]
    repair_hold "ECO"
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]]} {
            lappend hold_buffers [$inst getName]
            lappend new_cells $inst
        }
    }
    detailed_placement
    unlock_base $statuses
    unset_dont_touch [get_nets *]
    unset_dont_touch [get_cells *]
    global_connect
    check_placement -verbose

    foreach net $repair_wires {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report {*}[route_time_options $route_time_limit] -verbose 1
    puts "Hold buffers: [llength $hold_buffers], router violations: [count_markers $drc_report]"

    extract_wires $eco_dir/6_final.spef
    puts "After the hold round, extracted:"
    report_corner_slack
}
set violations [count_markers $drc_report]

# FILL
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# COUNT
# New, moved and removed cells against the base; fill is counted apart, and only the first
# two count against the ECO budget.
set added {}
set moved {}
set resized {}
set fill_added 0
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base_cells $name]} {
        if {[is_fill $inst]} { incr fill_added } else { lappend added $name }
        continue
    }
    lassign [dict get $base_cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
}
set removed {}
set fill_removed 0
dict for {name entry} $base_cells {
    if {[dict exists $seen $name]} continue
    if {[lindex $entry 4]} { incr fill_removed } else { lappend removed $name }
}
set eco_count [expr {[llength $added] + [llength $moved] + [llength $resized]}]
set outside 0
foreach name $added {
    set box [[find_inst $name] getBBox]
    if {[$box xMin] < [lindex $region 0] || [$box yMin] < [lindex $region 1]
            || [$box xMax] > [lindex $region 2] || [$box yMax] > [lindex $region 3]} {
        incr outside
    }
}
puts "ECO cells: [llength $added] added ([llength $flops] flops, [llength $hold_buffers] hold buffers,\
 $outside outside the ECO region), [llength $moved] moved, [llength $resized] resized, [llength $removed] removed;\
 fillers $fill_added added, $fill_removed removed; $eco_count against the budget of $eco_instances"
foreach name [concat $moved $resized $removed] { puts "  changed base cell: $name" }
if {$eco_count > $eco_instances} {
    error "the ECO holds $eco_count added, moved and resized cells, over the budget of $eco_instances"
}
if {$violations} {
    error "$violations router violations, see $drc_report"
}

# OUTPUTS
# The ECO region's blockage stays out, since a cell inside a partial blockage fails the placement
# check; the floorplan check takes the region from the base. Written before extraction, which
# drops the router's patches.
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $eco_dir/6_final.v

set report [open $eco_dir/scan_chains.txt w]
puts $report "# chain position instance x_um y_um"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        lassign [centre [find_inst $name]] x y
        puts $report [format "%d %d %s %.3f %.3f" $chain $position $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr position
    }
    puts "Chain $chain: [llength $names] flops"
}
close $report

# TIMING ON EXTRACTED WIRES
extract_wires $eco_dir/6_final.spef
foreach entry $flops { lappend changed_ends [get_pins "[lindex $entry 0]/D"] }
conflict_timing after $changed_ends
puts "Extracted, scan_en free:"
report_corner_slack
set_case_analysis 0 [get_ports scan_en]
puts "Extracted, functional mode:"
report_corner_slack
puts "Slew misses: [sta::max_slew_violation_count]; capacitance misses: [sta::max_capacitance_violation_count];\
 fanout misses: [sta::max_fanout_violation_count]"
report_checks -path_delay max -corner ss -to $changed_ends -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -to $changed_ends -format full_clock_expanded -fields {slew cap fanout}
