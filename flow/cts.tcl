source flow/settings.tcl

# DESIGN
read_corner_libraries $netlist
read_db $build_dir/5_1_scan.odb
sta::with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages
free_scan_enable
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
keep_hook_nets

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# Left on clk, the SRAMs would get a macro tree of their own, clocked well before the flops.
# Each SRAM clock pin gets a buffer of its own at the top of the channel instead, and the
# tree builder takes that buffer as one more sink of the register tree, balanced with
# the time behind it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
        error "SRAM [$inst getName] is not clocked straight from clk"
    }
    set box [$pin getBBox]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + $side * ($macro_halo + 1.0)}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - 1.0}]
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins "[$inst getName]/clk"] \
        -location [list $x $y] -buffer_name sram_clock_$bank -net_name sram_clock_$bank
    lappend srams $inst
}
detailed_placement
puts "SRAM clock buffers: [llength $srams]"

# CLOCK SPINES
# Each pair channel gets a spine buffer at its top edge, which drives every sink in that pair's
# quarter of the die, its two SRAM clock buffers included. The spines are kept, so the tree
# builder runs the trunk from the northeast pin along the north edge to the four channel tops
# and grows a tree below each spine, balancing the quarters against each other.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set pairs {}
foreach sram $srams {
    regexp {g_bank\\?\[(\d+)\\?\]} [$sram getName] -> bank
    set box [$sram getBBox]
    dict set pairs [expr {$bank / 2}] [expr {$bank % 2}] [list \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
set quarters {}
foreach pair [lsort -integer [dict keys $pairs]] {
    lassign [dict get $pairs $pair 0] west_llx west_urx sram_lly
    lassign [dict get $pairs $pair 1] east_llx east_urx
    set channel_x [expr {($west_urx + $east_llx) / 2.0}]
    lappend quarters [list $pair $west_llx $east_urx $channel_x $sram_lly]
}
lset quarters 0 1 $core_llx
lset quarters end 2 $core_urx

proc quarter_of {x} {
    global quarters
    foreach quarter $quarters {
        lassign $quarter pair llx urx
        if {$x < $urx} { return $pair }
    }
    return [lindex $quarters end 0]
}

set trunk_y [expr {$core_ury - $trunk_inset}]
set clock_net [$block findNet clk]
set spines {}
foreach quarter $quarters {
    lassign $quarter pair llx urx channel_x sram_lly
    set loads {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x
        if {[quarter_of [expr {double($x) / $dbu}]] != $pair} continue
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    set spine [insert_buffer -buffer_cell $spine_buffer -load_pins $loads \
        -location [list $channel_x $trunk_y] -buffer_name clock_spine_$pair -net_name clock_spine_$pair]
    set_dont_touch [get_cells [$spine getName]]
    lappend spines $spine
    puts [format "Quarter %d: %.1f to %.1f um, spine at x %.1f, %d sinks" $pair $llx $urx $channel_x [llength $loads]]
}
detailed_placement

# TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[tree_skew_options $cts_max_skew] \
    -sink_clustering_size $cts_cluster_size

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ROOT DELAY
# The cluster L2 on the same tap has 350 ps of insertion, and the tree alone reaches the sinks
# 40 to 120 ps ahead of it. A kept chain of buffers beside the clock pin, ahead of the trunk,
# delays every sink alike and leaves the spread and the trunk as they are. Its length and sizes
# are picked so that the register clock pins' window at SS sits mid-way in the cluster's window,
# since trees of the same netlist came out up to 35 ps apart in insertion from run to run.
proc clock_window_centre {} {
    global block macro_master
    set arrivals {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { set pin_name CLK } elseif {$master eq $macro_master} { set pin_name clk } else continue
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
set tree_centre [clock_window_centre]
set stages [expr {$root_delay_centre - $tree_centre < $root_delay_two_stages ? 1 : 2}]

set clock_pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {double([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2 / $dbu}]
set root_y [expr {double([$clock_pin_box yMin] + [$clock_pin_box yMax]) / 2 / $dbu - $root_delay_inset}]
set root_x [expr {min($root_x, $core_urx - $root_delay_inset)}]
set loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set delay_buffers {}
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set delay_buffer [insert_buffer -buffer_cell $root_delay_cell -load_pins $loads \
        -location [list $root_x $root_y] -buffer_name clock_root_delay -net_name clock_root_delay]
    lappend delay_buffers [$delay_buffer getName]
    set loads [get_pins [$delay_buffer getName]/A]
}
detailed_placement

set choices [lrepeat [llength $delay_buffers] $root_delay_sizes]
set combinations {{}}
foreach sizes $choices {
    set longer {}
    foreach combination $combinations { foreach size $sizes { lappend longer [concat $combination $size] } }
    set combinations $longer
}
set best ""
foreach combination $combinations {
    foreach name $delay_buffers size $combination { replace_cell [get_cells $name] [get_lib_cells */$size] }
    estimate_parasitics -placement
    set centre [clock_window_centre]
    set miss [expr {abs($centre - $root_delay_centre)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $combination $centre] }
}
lassign $best miss combination centre
foreach name $delay_buffers size $combination { replace_cell [get_cells $name] [get_lib_cells */$size] }
set_dont_touch [get_cells $delay_buffers]
detailed_placement
puts [format "Root delay: %s (from the tree) at (%.1f, %.1f) um, window centre at SS %.1f ps estimated\
 without it, %.1f ps with it (aim %.1f)" [join $combination ", "] $root_x $root_y $tree_centre $centre $root_delay_centre]

foreach sram $srams {
    set net [[$sram findITerm clk] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    puts "SRAM [$sram getName]: clock [$net getName] from [$buffer getName] on [[[$buffer findITerm A] getNet] getName]"
}

# SCAN ORDER BY CLOCK LEAF
# Neighbours in a chain that hang on different leaves see the tree's skew on their shift
# path. Each chain keeps its flops and is stitched again so that the flops of one leaf follow
# each other, and the leaves follow in falling order of their clock arrival. Every step to the
# next leaf then goes to an earlier clock, so the skew adds to the shift path's hold slack.
set channel [open $build_dir/5_1_scan_chains.txt]
set chains {}
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line " "] chain position name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan flop $name of chain $chain is gone" }
    dict lappend chains $chain $inst
}
close $channel

proc leaf_of {flop} { return [[[$flop findITerm CLK] getNet] getName] }

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrival {}
dict for {chain flops} $chains {
    foreach flop $flops {
        set leaf [leaf_of $flop]
        if {![dict exists $leaf_arrival $leaf]} {
            dict set leaf_arrival $leaf [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
        }
    }
}

# Leaf changes along the flops, and those of them that step to a later clock.
proc leaf_changes {flops} {
    global leaf_arrival
    set changes 0
    set later 0
    set previous ""
    foreach flop $flops {
        set leaf [leaf_of $flop]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
            if {[dict get $leaf_arrival $leaf] > [dict get $leaf_arrival $previous]} { incr later }
        }
        set previous $leaf
    }
    return [list $changes $later]
}

set released {}
set changes_before {0 0}
set changes_after {0 0}
dict for {chain flops} $chains {
    set changes_before [lmap total $changes_before count [leaf_changes $flops] { expr {$total + $count} }]
    set groups {}
    foreach flop $flops { dict lappend groups [leaf_of $flop] $flop }
    set ranked [lmap leaf [dict keys $groups] { list $leaf [dict get $leaf_arrival $leaf] }]
    set order {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] { lappend order {*}[dict get $groups [lindex $entry 0]] }

    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap >= 0 && [regexp $scan_sync_first [[lindex $order $swap] getName]]} { incr swap -1 }
    if {$swap != $last} {
        set tail [lindex $order $last]
        lset order $last [lindex $order $swap]
        lset order $swap $tail
    }
    set changes_after [lmap total $changes_after count [leaf_changes $order] { expr {$total + $count} }]
    dict set chains $chain $order

    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend released [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_input [[$iterm getInst] findITerm A]
            lappend released [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $previous
        }
    }
}

# Buffers that repair put on the old shift nets are left without a load.
set removed 0
set destroyed {}
set pending [lsort -unique $released]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    lappend pending [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    incr removed
}
puts "Scan order by clock leaf: leaf changes along the chains [lindex $changes_before 0] before\
 ([lindex $changes_before 1] to a later clock), [lindex $changes_after 0] after ([lindex $changes_after 1]\
 to a later clock); $removed buffers removed"

set report [open $build_dir/5_2_scan_chains.txt w]
puts $report "# chain position instance x_um y_um"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        set box [$flop getBBox]
        puts $report [format "%d %d %s %.3f %.3f" $chain $position [$flop getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr position
    }
    puts "Chain $chain: [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}
close $report

estimate_parasitics -placement
repair_design
detailed_placement

# TIMING WITH THE TREE
read_clocked_constraints
estimate_parasitics -placement
puts "After the tree, before repair:"
report_clock_spread
report_corner_slack

# REPAIR
# Hold is repaired ahead of setup, because setup repair that starts from hold misses repairs
# them itself first, with the buffer cells of setup repair.
#
# Input ports come first, with the nets behind their input buffers held. A register that
# takes an input straight from its port is clocked later than the port's reference by the
# derates alone, and an address bit feeds a queue's head and second stage, so the delay goes
# once ahead of the input buffer and serves both. Only ports with setup slack to spare are
# held, since the delay then lies on every path from the port.
set held {}
foreach port [all_inputs] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set buffer [get_property $loads instance]
    if {![string match BUF* [get_property $buffer ref_name]]} continue
    set output [get_pins [get_full_name $buffer]/Y]
    if {[get_property $output slack_max] < $port_hold_setup_room} continue
    lappend held [get_nets -of_objects $output]
}
set_dont_touch $held
repair_hold "tree stage, input ports ([llength $held] input buffers held)"
unset_dont_touch $held
repair_hold "tree stage"

set before [hold_cell_count]
repair_timing -setup -setup_margin $setup_margin
report_hold_cells "tree stage, setup repair" $before
repair_hold "tree stage, after setup repair"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts "After repair:"
report_clock_spread
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_clock_latency -corner ss
report_clock_latency -corner ff
report_corner_slack

set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
puts "Clock tree buffers: $clock_buffers, besides the [llength $srams] SRAM clock buffers"
puts "Slew misses: [sta::max_slew_violation_count]; capacitance misses: [sta::max_capacitance_violation_count];\
 fanout misses: [sta::max_fanout_violation_count]"
report_check_types -max_slew -max_capacitance -max_fanout
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count $report_path_count -format end
    report_checks -path_delay min -corner $corner -group_path_count $report_path_count -format end
}
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_stage 5_2_cts 1
