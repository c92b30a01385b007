source flow/settings.tcl
load_stage $build_dir/4_spares.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's clock is followed back through buffers, inverters and clock gates to a port.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $flops $source]} {
        error "flop [$inst getName] is clocked from '$source', not from clk or ring_clk"
    }
    dict lappend flops $source $inst
}
puts "Scan flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# ORDER BY LOCATION
# Each domain is sorted along a Hilbert curve over the die and cut into equal runs, so
# every chain keeps to a compact area and neighbours in a chain are neighbours on the die.
proc hilbert_index {size x y} {
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set upper [expr {($y & $step) > 0}]
        set index [expr {$index + $step * $step * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

set die [$block getDieArea]
set curve_size [expr {1 << $scan_curve_order}]
set curve_step [expr {double(max([$die dx], [$die dy])) / $curve_size}]
proc curve_order {insts} {
    global curve_size curve_step
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {min($curve_size - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $curve_step))}]
        set y [expr {min($curve_size - 1, int(([$box yMin] + [$box yMax]) / 2.0 / $curve_step))}]
        lappend keyed [list [hilbert_index $curve_size $x $y] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc cut_runs {insts count} {
    set runs {}
    set total [llength $insts]
    set start 0
    for {set run 0} {$run < $count} {incr run} {
        set length [expr {$total / $count + ($run < $total % $count ? 1 : 0)}]
        lappend runs [lrange $insts $start [expr {$start + $length - 1}]]
        incr start $length
    }
    return $runs
}

set chains [cut_runs [curve_order [dict get $flops clk]] $scan_core_chains]
lappend chains [curve_order [dict get $flops ring_clk]]
if {[llength $chains] != $scan_ring_chain + 1} {
    error "expected [expr {$scan_ring_chain + 1}] chains, built [llength $chains]"
}

# A chain that ends on a synchronizer's first stage would put a metastable flop straight
# onto a scan output in functional mode, so such a flop is moved back from the end.
proc sync_first {inst} {
    global scan_sync_first
    return [regexp $scan_sync_first [$inst getName]]
}
set moved 0
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap >= 0 && [sync_first [lindex $chain $swap]]} { incr swap -1 }
    if {$swap < 0} { error "chain $k holds synchronizer first stages only" }
    if {$swap != $last} {
        set tail [lindex $chain $last]
        lset chain $last [lindex $chain $swap]
        lset chain $swap $tail
        lset chains $k $chain
        incr moved
    }
}
puts "Chains moved off a synchronizer first stage at the end: $moved"

# STITCHING
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $iterm connect $net
    }
    return $net
}

set released {}
for {set k 0} {$k < [llength $chains]} {incr k} {
    set input [[$block findBTerm "scan_in\[$k\]"] getNet]
    set output [[$block findBTerm "scan_out\[$k\]"] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { error "scan_in\[$k\] or scan_out\[$k\] has no net" }

    set previous $input
    foreach inst [lindex $chains $k] {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $inst]
    }

    set buffer ""
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$k\] is not driven by a buffer"
    }
    set buffer_input [$buffer findITerm A]
    lappend released [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
}

# The tie cell that held the scan outputs low has no load left.
set ties 0
foreach net [lsort -unique $released] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr ties
        }
    }
    odb::dbNet_destroy $net
}
puts "Tie cells removed from the scan outputs: $ties"

set still_on_enable 0
foreach iterm [[$block findNet scan_en] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { incr still_on_enable }
}
if {$still_on_enable} { error "$still_on_enable scan inputs are still on scan_en" }

# PORT BUFFERS
# Placement leaves ports on logic, and each port that switches needs a buffer of its own.
# They go in once scan_in and scan_out reach their chains, and with scan_en free, so that
# the enable gets one too.
free_scan_enable
buffer_ports

# SCAN ENABLE TREE
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set enable_buffers 0
set enable_loads 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr enable_buffers
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            incr enable_loads
        }
    }
}
puts "Scan enable tree: $enable_buffers buffers and inverters, $enable_loads loads"

# REPORTS
set eco_box ""
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { set eco_box [$blockage getBBox] }
}
proc near_box {inst box margin} {
    set cell [$inst getBBox]
    return [expr {[$cell xMax] >= [$box xMin] - $margin && [$cell xMin] <= [$box xMax] + $margin \
        && [$cell yMax] >= [$box yMin] - $margin && [$cell yMin] <= [$box yMax] + $margin}]
}

set report [open $build_dir/5_1_scan_chains.txt w]
puts $report "# chain position instance x_um y_um"
puts "Chain  flops  wire_um  transaction_regs  near_eco  first  last"
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]
    set wire 0.0
    set transaction 0
    set near_eco 0
    set previous ""
    set position 0
    foreach inst $chain {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$previous ne ""} {
            set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
        if {[regexp {^u_conflict\.(thread_|tx_|wire_)} [$inst getName]]} { incr transaction }
        if {$eco_box ne "" && [near_box $inst $eco_box [expr {10 * $dbu}]]} { incr near_eco }
        puts $report [format "%d %d %s %.3f %.3f" $k $position [$inst getName] $x $y]
        incr position
    }
    puts [format "%5d  %5d  %7.0f  %16d  %8d  %s  %s" $k [llength $chain] $wire $transaction $near_eco \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report

estimate_parasitics -placement
puts "Setup at SS, clocks ideal, scan_en free:"
report_worst_slack -max
report_tns
puts "Slew misses: [sta::max_slew_violation_count]; capacitance misses: [sta::max_capacitance_violation_count];\
 fanout misses: [sta::max_fanout_violation_count]"
report_design_area

write_stage 5_1_scan 1
write_verilog -remove_cells [list $tap_master] $build_dir/5_1_scan.v
