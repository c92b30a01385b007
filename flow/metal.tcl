source flow/settings.tcl
set base_dir [expr {[info exists ::env(METAL_BASE_DIR)] ? $::env(METAL_BASE_DIR) : "build/frome_sf"}]
set metal_dir [expr {[info exists ::env(METAL_DIR)] ? $::env(METAL_DIR) : "build/metal"}]
set patch_file [expr {[info exists ::env(METAL_PATCH)] ? $::env(METAL_PATCH) : "$metal_dir/patch.txt"}]
set netlist $base_dir/6_final.v

load_clocked_stage $base_dir/6_final.odb
release_hook_nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BASE LAYERS
# Every instance of the start with its cell, place and orientation, for the check at the end.
set base_cells {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# PATCH
set records {}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string match #* $line]} continue
    lappend records $line
}
close $channel

set patch_nets {}
set new_cells {}
set new_flops {}
set connections {}
set rewires {}
foreach record $records {
    switch [lindex $record 0] {
        net { lappend patch_nets [lindex $record 1] }
        flop {
            lassign $record - name master reference
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> drive]} {
                error "patch: flop $name is a $master, which has no spare twin"
            }
            dict set new_flops $name SDFHx${drive}_ASAP7_75t_L
        }
        cell {
            lassign $record - name master
            dict set new_cells $name $master
        }
        connect { lappend connections [lrange $record 1 3] }
        rewire { lappend rewires [lrange $record 1 3] }
        default { error "patch: cannot read '$record'" }
    }
}
puts "Patch: [dict size $new_cells] gates, [dict size $new_flops] flops, [llength $patch_nets] nets,\
 [llength $rewires] rewired pins, from $patch_file"

# SPARES
# A spare is free while its inputs hang on a tie cell's net and its outputs are open. A spare
# flop's output already feeds its scan chain, so only its data input tells.
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc is_flop {master} { return [string match SDFH* $master] }

# A flop's clock is followed back through buffers and inverters; a clock gate or another port
# on the way disqualifies it.
proc free_running_clock {inst} {
    global metal_clock
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $metal_clock}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
        set iterm [[$driver getInst] findITerm A]
    }
    return 0
}

set spares {}
set spare_flops_gated 0
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {![is_flop $master] && [$iterm getNet] ne "NULL"} { set free 0 }
        } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
            if {![tie_net [$iterm getNet]]} { set free 0 }
        }
    }
    if {!$free} continue
    if {[is_flop $master] && ![free_running_clock $inst]} {
        incr spare_flops_gated
        continue
    }
    dict lappend spares $master $inst
}
set spare_count 0
dict for {master insts} $spares {
    puts [format "Free spares: %-26s %4d" $master [llength $insts]]
    incr spare_count [llength $insts]
}
puts "Free spares: $spare_count, and $spare_flops_gated spare flops off the free-running $metal_clock"

# WANTED PLACES
# Each new cell wants the middle of the pins that it meets, base pins where they stand and new
# cells where they are wanted or already mapped. Scan and clock pins of a spare flop do not pull.
set pins_of {}
foreach entry $connections {
    lassign $entry name pin net_name
    dict lappend pins_of $net_name [list $name $pin]
}
foreach entry $rewires {
    lassign $entry name pin net_name
    dict lappend pins_of $net_name [list $name $pin]
}

set new_names [concat [dict keys $new_cells] [dict keys $new_flops]]
set patch_net_names {}
foreach name $patch_nets { dict set patch_net_names $name 1 }

proc neighbours {name} {
    global connections pins_of patch_net_names block new_names
    set points {}
    foreach entry $connections {
        lassign $entry cell pin net_name
        if {$cell ne $name} continue
        foreach other [dict get $pins_of $net_name] {
            set other_name [lindex $other 0]
            if {$other_name eq $name} continue
            if {$other_name in $new_names} {
                lappend points [list cell $other_name]
            } else {
                lappend points [list inst [find_inst $other_name]]
            }
        }
        if {![dict exists $patch_net_names $net_name]} {
            foreach iterm [[find_net $net_name] getITerms] {
                if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
                lappend points [list inst [$iterm getInst]]
            }
        }
    }
    return $points
}

set neighbour_lists {}
foreach name $new_names { dict set neighbour_lists $name [neighbours $name] }

set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set mapped {}

# MAPPING
# Cells are mapped in signal order, from those that read layout nets alone to those that feed
# the layout, each to the free spare of its cell nearest the middle of the layout pins and the
# mapped cells that it meets, so that a chain of new cells stays together.
proc master_of {name} {
    global new_cells new_flops
    if {[dict exists $new_cells $name]} { return [dict get $new_cells $name] }
    return [dict get $new_flops $name]
}

proc output_pin {name pin} {
    set master [[ord::get_db] findMaster [master_of $name]]
    if {[dict exists $::new_flops $name]} { set master [[ord::get_db] findMaster [dict get $::new_flops $name]] }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "patch: [master_of $name] has no pin $pin" }
    return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

set driver_of {}
foreach entry $connections {
    lassign $entry name pin net_name
    if {[dict exists $patch_net_names $net_name] && [output_pin $name $pin]} { dict set driver_of $net_name $name }
}
set fanin {}
foreach name $new_names { dict set fanin $name {} }
foreach entry $connections {
    lassign $entry name pin net_name
    if {[dict exists $driver_of $net_name] && ![output_pin $name $pin] && [dict get $driver_of $net_name] ne $name} {
        dict lappend fanin $name [dict get $driver_of $net_name]
    }
}
set order {}
set placed_order {}
while {[llength $order] < [llength $new_names]} {
    set progress 0
    foreach name $new_names {
        if {[dict exists $placed_order $name]} continue
        set ready 1
        foreach source [dict get $fanin $name] {
            if {![dict exists $placed_order $source] && ![dict exists $new_flops $source]} { set ready 0 }
        }
        if {!$ready && ![dict exists $new_flops $name]} continue
        lappend order $name
        dict set placed_order $name 1
        set progress 1
    }
    if {!$progress} { error "patch: the new cells form a loop without a flop" }
}

proc wanted_spot {name} {
    global neighbour_lists mapped middle
    set sum_x 0
    set sum_y 0
    set count 0
    foreach point [dict get $neighbour_lists $name] {
        lassign $point kind what
        if {$kind eq "inst"} {
            lassign [centre $what] x y
        } elseif {[dict exists $mapped $what]} {
            lassign [centre [dict get $mapped $what]] x y
        } else {
            continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} { return $middle }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set taken {}
foreach name $order {
    set master [master_of $name]
    if {![dict exists $spares $master]} { error "no free spare $master for $name" }
    lassign [wanted_spot $name] x y
    set best ""
    foreach inst [dict get $spares $master] {
        if {[dict exists $taken [$inst getName]]} continue
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "too few free $master spares for $name" }
    dict set mapped $name [lindex $best 1]
    dict set taken [[lindex $best 1] getName] $name
}

# Once every cell is mapped, each one moves to a free spare of its cell nearer the middle of all
# the pins that it meets, its loads now included, for a few passes.
proc spare_distance {inst x y} {
    lassign [centre $inst] spare_x spare_y
    return [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
}
for {set pass 0} {$pass < $metal_refine_passes} {incr pass} {
    set moves 0
    foreach name $order {
        set master [master_of $name]
        lassign [wanted_spot $name] x y
        set current [dict get $mapped $name]
        set best [list [spare_distance $current $x $y] $current]
        foreach inst [dict get $spares $master] {
            if {[dict exists $taken [$inst getName]]} continue
            set distance [spare_distance $inst $x $y]
            if {$distance < [lindex $best 0]} { set best [list $distance $inst] }
        }
        if {[lindex $best 1] eq $current} continue
        dict unset taken [$current getName]
        dict set mapped $name [lindex $best 1]
        dict set taken [[lindex $best 1] getName] $name
        incr moves
    }
    puts "Mapping pass [expr {$pass + 1}]: $moves cells moved to nearer spares"
    if {!$moves} break
}

# CONNECTIONS
# Nets are kept by name here, since a patch net on a flop's output is merged away below.
global_route -start_incremental
set touched {}
foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} { error "patch: net $name exists in the base" }
    odb::dbNet_create $block $name
}

# The spares and their tie nets are dont_touch, which bars connecting them, so the taken ones
# are freed here and held again once connected.
dict for {name inst} $mapped {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [tie_net $net]} { $net setDoNotTouch 0 }
    }
}

# A mapped flop keeps its scan output net, and the patch's loads of its output join that net.
set merged_nets {}
foreach entry $connections {
    lassign $entry name pin net_name
    set inst [dict get $mapped $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {[dict exists $new_flops $name] && $pin eq "QN"} {
        dict set merged_nets $net_name [$old getName]
        lappend touched [$old getName]
        continue
    }
    if {$old ne "NULL"} {
        if {[$iterm isOutputSignal] || ![tie_net $old]} { error "spare pin [$inst getName]/$pin is on [$old getName]" }
        $iterm disconnect
        lappend touched [$old getName]
    }
    $iterm connect [find_net $net_name]
    lappend touched $net_name
}
foreach entry $rewires {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net_name]
    lappend touched [$old getName] $net_name
}
dict for {net_name target} $merged_nets {
    set net [find_net $net_name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect [find_net $target]
    }
    odb::dbNet_destroy $net
}
set touched [lsort -unique [lmap name $touched {
    if {[dict exists $merged_nets $name]} { dict get $merged_nets $name } else { set name }
}]]
dict for {name inst} $mapped {
    if {![is_flop [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# SPARE MOVES
# A spare leaves its tie net for the new cell's nets, and a spare given up takes that tie net.
proc take_spare {spare} {
    global touched
    $spare setDoNotTouch 0
    set tie ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [tie_net [$iterm getNet]]} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
        }
    }
    lappend touched [$tie getName]
    return $tie
}

proc swap_spare {name new} {
    global mapped taken
    set old [dict get $mapped $name]
    set tie [take_spare $new]
    $old setDoNotTouch 0
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$new findITerm $pin] connect $net
        if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
    $old setDoNotTouch 1
    $new setDoNotTouch 1
    dict unset taken [$old getName]
    dict set mapped $name $new
    dict set taken [$new getName] $name
}

proc nearest_free_spare {masters x y reach} {
    global spares taken dbu
    set best ""
    foreach master $masters {
        if {![dict exists $spares $master]} continue
        foreach spare [dict get $spares $master] {
            if {[dict exists $taken [$spare getName]]} continue
            set distance [expr {[spare_distance $spare $x $y] / double($dbu)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} { set best [list $distance $spare] }
        }
        if {$best ne ""} { return [lindex $best 1] }
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    error "patch: [$inst getName] drives no net"
}

proc pin_slack {iterm} {
    set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc late_cells {} {
    global mapped new_flops
    set cells {}
    dict for {name inst} $mapped {
        if {[dict exists $new_flops $name]} continue
        lappend cells [list [pin_slack [output_iterm $inst]] $name]
    }
    return [lsort -real -index 0 $cells]
}

# LATE CHAINS
# A cell on a failing path that lies off the way from its latest input's driver to its loads
# makes the late signal turn back, often across a whole group column. Worst first, each such
# cell moves to the free spare of its cell with the shortest way from that driver to each of
# its loads, where that way is at least metal_move_gain shorter than through its own spare.
# Slack here is on placement parasitics.
proc way_through {spare points} {
    lassign [centre $spare] x y
    set length 0
    foreach point $points {
        lassign $point point_x point_y
        incr length [expr {abs($point_x - $x) + abs($point_y - $y)}]
    }
    return $length
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set moves 0
foreach entry [late_cells] {
    lassign $entry slack name
    if {$slack >= 0} break
    set current [dict get $mapped $name]
    set latest ""
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set input_slack [pin_slack $iterm]
        if {$latest eq "" || $input_slack < [lindex $latest 0]} { set latest [list $input_slack $iterm] }
    }
    set points {}
    foreach iterm [[[lindex $latest 1] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { lappend points [centre [$iterm getInst]] }
    }
    foreach iterm [[[output_iterm $current] getNet] getITerms] {
        if {[$iterm getInst] ne $current} { lappend points [centre [$iterm getInst]] }
    }
    set best [list [way_through $current $points] $current]
    foreach spare [dict get $spares [[$current getMaster] getName]] {
        if {[dict exists $taken [$spare getName]]} continue
        set length [way_through $spare $points]
        if {$length < [lindex $best 0]} { set best [list $length $spare] }
    }
    if {[lindex $best 0] + $metal_move_gain * $dbu > [way_through $current $points]} continue
    swap_spare $name [lindex $best 1]
    incr moves
}
puts "Late chains: $moves cells moved onto the way from their latest input to their loads"

# DRIVE OF LONG NETS
# An x1 spare charges a new net that runs far at about 2 ps per um at SS, which is most of the
# delay of the change's worst chains. The driver of such a net moves to a free x2 spare of its
# cell beside it, and where its cell has no x2 twin and the net is longer still, a free spare
# buffer beside it takes over the net's loads. The nets are taken in order of their slack, so
# that the few strong spares of a group go to the late chains.
proc net_span {net} {
    global dbu
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

proc insert_buffer {driver spare name} {
    global block touched
    take_spare $spare
    $driver setDoNotTouch 0
    set output [output_iterm $driver]
    set net [$output getNet]
    set inner [odb::dbNet_create $block $name]
    $output disconnect
    $output connect $inner
    [$spare findITerm A] connect $inner
    [$spare findITerm Y] connect $net
    $driver setDoNotTouch 1
    $spare setDoNotTouch 1
    lappend touched $name
}

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set long_nets {}
foreach entry [late_cells] {
    lassign $entry slack name
    if {$slack >= $metal_strong_slack} break
    set span [net_span [[output_iterm [dict get $mapped $name]] getNet]]
    if {$span >= $metal_long_net} { lappend long_nets [list $slack $name $span] }
}
unset_case_analysis [get_ports scan_en]
set stronger 0
set buffered 0
foreach entry $long_nets {
    lassign $entry slack name span
    set current [dict get $mapped $name]
    lassign [centre $current] x y
    set master [[$current getMaster] getName]
    set twin [string map {x1_ x2_} $master]
    set spare [expr {$twin ne $master ? [nearest_free_spare [list $twin] $x $y $metal_strong_reach] : ""}]
    if {$spare ne ""} {
        swap_spare $name $spare
        incr stronger
        puts [format "Long net of %-16s %5.1f um, slack %6.1f ps, driven by %s" $name $span $slack [$spare getName]]
        continue
    }
    if {$span < $metal_buffered_net} continue
    set spare [nearest_free_spare $metal_net_buffers $x $y $metal_strong_reach]
    if {$spare eq ""} continue
    set buffer metal_buffer_$buffered
    insert_buffer $current $spare ${buffer}_net
    dict set new_cells $buffer [[$spare getMaster] getName]
    dict set mapped $buffer $spare
    dict set taken [$spare getName] $buffer
    incr buffered
    puts [format "Long net of %-16s %5.1f um, slack %6.1f ps, buffered by %s" $name $span $slack [$spare getName]]
}
set touched [lsort -unique $touched]
puts "Long new nets: [llength $long_nets] of $metal_long_net um or more under $metal_strong_slack ps of slack,\
 $stronger drivers on x2 spares, $buffered spare buffers"

# SPARES USED
# Distance from each spare to the middle of the pins it now meets.
set spare_distance {}
dict for {name inst} $mapped {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getMTerm] getName] in {SI SE CLK}} continue
            lassign [centre [$other getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    lassign [centre $inst] x y
    set distance [expr {$count ? (abs($x - $sum_x / $count) + abs($y - $sum_y / $count)) / double($dbu) : 0.0}]
    dict set spare_distance $name $distance
    puts [format "Spare used: %-40s %-24s %-36s %6.1f um" $name [[$inst getMaster] getName] [$inst getName] $distance]
}
set used_by_type {}
dict for {name distance} $spare_distance {
    dict lappend used_by_type [[[dict get $mapped $name] getMaster] getName] $distance
}
dict for {master distances} $used_by_type {
    puts [format "Spares used by type: %-26s %3d, farthest %5.1f um, mean %5.1f um" $master [llength $distances] \
        [tcl::mathfunc::max {*}$distances] [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
}

# TIMING OF THE CHANGE
# Worst slack of each register group that the new cells reach, with scan_en held as sign-off's
# functional mode holds it.
set watched {u_conflict.thread_epoch u_conflict.tx_committed u_conflict.snoop_first u_conflict.tx_abort u_conflict.tx_abort_cause}
proc change_timing {label} {
    global mapped watched
    set_case_analysis 0 [get_ports scan_en]
    set outputs {}
    dict for {name inst} $mapped {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
        }
    }
    foreach {corner delay} {ss max ff min} {
        set worst {}
        foreach path [find_timing_paths -through $outputs -path_delay $delay -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1] {
            set slack [get_property $path slack]
            regsub {\[\d+\].*|/[A-Z]+$} [get_full_name [get_property $path endpoint]] {} group
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
        }
        foreach register $watched {
            set pins [get_pins -quiet "${register}\\\[*/D"]
            if {![llength $pins]} continue
            set path [find_timing_paths -to $pins -path_delay $delay -corner $corner]
            if {[llength $path]} { dict set worst "$register (all paths)" [get_property [lindex $path 0] slack] }
        }
        dict for {group slack} $worst {
            puts [format "Change %s, %s at %s: %-44s %7.1f ps" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
                [string toupper $corner] $group $slack]
        }
    }
    unset_case_analysis [get_ports scan_en]
}

# ROUTE
# Every net whose pins changed loses its wires and is routed again. Nothing is placed, so fill
# and every cell stay where they are.
foreach name $touched {
    set net [find_net $name]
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
set drc_report $metal_dir/6_final_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report {*}[route_time_options $route_time_limit] -verbose 1
set violations [count_markers $drc_report]
puts "Router violations: $violations"

# BASE LAYERS
# No instance may be added, removed, moved, turned or given another cell.
set changed {}
set seen {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $base_cells $name]} { lappend changed "added $name"; continue }
    lassign [dict get $base_cells $name] master x y orient
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} { lappend changed "moved $name" }
    if {[[$inst getMaster] getName] ne $master} { lappend changed "resized $name" }
}
dict for {name entry} $base_cells {
    if {![dict exists $seen $name]} { lappend changed "removed $name" }
}
puts "Base layers: [llength $changed] instances changed"
foreach line [lrange $changed 0 19] { puts "  $line" }
if {[llength $changed]} { error "the metal stage changed [llength $changed] instances" }
if {$violations} { error "$violations router violations, see $drc_report" }

# OUTPUTS
write_db $metal_dir/6_final.odb
write_def $metal_dir/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $metal_dir/6_final.v
# The chains are the start's, whose ECO layout writes them under another name.
foreach chains [list $base_dir/scan_chains.txt $base_dir/5_2_scan_chains.txt] {
    if {[file exists $chains]} break
}
file copy -force $chains $metal_dir/scan_chains.txt
set channel [open $metal_dir/register_map.txt w]
puts $channel "# spare flop and the register of the patched netlist that it holds"
dict for {name master} $new_flops { puts $channel "[[dict get $mapped $name] getName] $name" }
close $channel

# TIMING ON EXTRACTED WIRES
extract_wires $metal_dir/6_final.spef
change_timing routed
puts "Extracted, scan_en free:"
report_corner_slack
set_case_analysis 0 [get_ports scan_en]
puts "Extracted, functional mode:"
report_corner_slack
puts "Slew misses: [sta::max_slew_violation_count]; capacitance misses: [sta::max_capacitance_violation_count];\
 fanout misses: [sta::max_fanout_violation_count]"
set outputs {}
dict for {name inst} $mapped {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
    }
}
report_checks -path_delay max -corner ss -through $outputs -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner ff -through $outputs -format full_clock_expanded -fields {slew cap fanout}
