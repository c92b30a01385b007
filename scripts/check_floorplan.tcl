source flow/settings.tcl

set passed 0
set failed 0
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc give_up {message} {
    puts "FAIL $message"
    puts "floorplan: 0 passed, 1 failed"
    exit 1
}

# LAYOUT
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    give_up "no readable DEF in CHECK_DEF"
}
set def_file $::env(CHECK_DEF)
if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [list $slvt_lef] $macro_lefs] { read_lef $lef }
    read_def $def_file
} message]} {
    give_up "reading $def_file: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set width [expr {$core_urx - $core_llx}]
set height [expr {$core_ury - $core_lly}]

# OUTLINE AND UTILIZATION
check outline [expr {abs($width - $core_width) <= 1.0 && abs($height - $core_height) <= $macro_grid}] \
    [format "core %.3f x %.3f um, set %.1f x %.1f" $width $height $core_width $core_height]
check aspect [expr {abs($width / $height - $target_aspect) <= 0.1}] \
    [format "%.2f:1, target %.1f:1" [expr {$width / $height}] $target_aspect]

set srams {}
set cells {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $macro_master} { lappend srams $inst }
    } elseif {[$master getName] eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        incr fillers
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($width * $height)}]
check utilization [expr {$utilization >= $target_utilization - 2.0 && $utilization <= $placed_utilization_max}] \
    [format "%.1f%% of the core in cells, taps and macros, allowed %.0f to %.0f%%" \
        $utilization [expr {$target_utilization - 2.0}] $placed_utilization_max]
check placed [expr {[llength $cells] > 0}] "[llength $cells] standard cells besides taps and $fillers fillers"
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
check all_placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# SRAM ROW
set row {}
foreach inst $srams {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} { set bank -1 }
    set box [$inst getBBox]
    lappend row [list [um [$box xMin]] $bank $inst]
}
set row [lsort -real -index 0 $row]
check sram_count [expr {[llength $row] == 8}] "[llength $row] instances of $macro_master"
if {[llength $row] != 8} {
    puts "floorplan: $passed passed, [incr failed] failed"
    exit 1
}

set order {}
set bad_orient {}
set bad_grid {}
set loose {}
set bottoms {}
set tops {}
foreach entry $row {
    lassign $entry x bank inst
    lappend order $bank
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} { lappend bad_orient "$bank:[$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend loose $bank }
    set box [$inst getBBox]
    set site_steps [expr {([$box xMin] - [$core xMin]) / ($site_width * $dbu)}]
    set grid_steps [expr {([$box yMin] - [$core yMin]) / ($macro_grid * $dbu)}]
    if {abs($site_steps - round($site_steps)) > 1e-6 || abs($grid_steps - round($grid_steps)) > 1e-6} {
        lappend bad_grid $bank
    }
    lappend bottoms [um [$box yMin]]
    lappend tops [um [$box yMax]]
}
check sram_order [expr {$order eq {0 1 2 3 4 5 6 7}}] "banks from the west: $order"
check sram_orientation [expr {[llength $bad_orient] == 0}] \
    "west SRAM of each pair MY, east R0[expr {[llength $bad_orient] ? ", wrong: $bad_orient" : ""}]"
check sram_fixed [expr {[llength $loose] == 0}] "movable SRAMs: [expr {[llength $loose] ? $loose : {none}}]"
check sram_grid [expr {[llength $bad_grid] == 0}] \
    "on the site grid and on a row and M4 track, off: [expr {[llength $bad_grid] ? $bad_grid : {none}}]"
set top [tcl::mathfunc::max {*}$tops]
check sram_north [expr {[llength [lsort -unique $bottoms]] == 1 && $top <= $core_ury && $core_ury - [tcl::mathfunc::min {*}$tops] < $row_height}] \
    [format "one row, tops %.3f um under the core edge" [expr {$core_ury - $top}]]

set gaps {}
set channels {}
set backs {}
for {set i 0} {$i < 7} {incr i} {
    set west [[lindex $row $i 2] getBBox]
    set east [[lindex $row [expr {$i + 1}] 2] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {$i % 2 == 0} { lappend channels [format %.3f $gap] } else { lappend backs [format %.3f $gap] }
}
set channels_ok 1
foreach gap $channels { if {$gap < 20.0 || $gap > 26.0} { set channels_ok 0 } }
set backs_ok 1
foreach gap $backs { if {$gap < 0.0 || $gap >= 1.0} { set backs_ok 0 } }
check sram_channels $channels_ok "pair channels $channels um, allowed 20 to 26"
check sram_pairs $backs_ok "pairs back to back, gaps $backs um"
set west_edge [expr {[um [[[lindex $row 0 2] getBBox] xMin]] - $core_llx}]
set east_edge [expr {$core_urx - [um [[[lindex $row 7 2] getBBox] xMax]]}]
check sram_ends [expr {$west_edge >= 0 && $west_edge < $site_width && $east_edge >= 0 && $east_edge < 1.0}] \
    [format "row %.3f um from the west and %.3f um from the east core edge" $west_edge $east_edge]

# Pins of the west SRAM of a pair must face east, and of the east one west.
set facing {}
foreach entry $row {
    lassign $entry x bank inst
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set east_side [expr {[$pin xMin] > $centre}]
    if {$east_side != ($bank % 2 == 0)} { lappend facing $bank }
}
check sram_pin_edges [expr {[llength $facing] == 0}] \
    "pin edges face the pair channel, wrong: [expr {[llength $facing] ? $facing : {none}}]"

# KEEP-OUTS
set halo [expr {int(round($macro_halo * $dbu))}]
set keepouts {}
foreach entry $row {
    set box [[lindex $entry 2] getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} { return 1 }
    }
    return 0
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[overlaps [$inst getBBox] $keepouts]} { incr intruders }
}
check halo_cells [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"
set halo_rows 0
set short_rows {}
foreach placement_row [$block getRows] {
    set box [$placement_row getBBox]
    if {[overlaps $box $keepouts]} { incr halo_rows }
    if {[um [$box dx]] < $short_row_limit} { lappend short_rows $box }
}
check halo_rows [expr {$halo_rows == 0}] "$halo_rows rows within $macro_halo um of an SRAM"

# Cells in a row piece too short for a tap count as lost taps, unless they are taps.
set stranded 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach piece $short_rows {
        if {[$box xMin] >= [$piece xMin] && [$box xMax] <= [$piece xMax] && [$box yMin] == [$piece yMin]} {
            incr stranded
        }
    }
}
check short_rows [expr {$stranded == 0}] \
    "[llength $short_rows] row pieces under $short_row_limit um, $stranded cells in them"

# The ECO layout has used the ECO region, and its partial blockage is gone, since a cell inside
# one fails the placement check. ECO_REGION_DEF names the layout whose region is judged instead
# (the base's final DEF), and the ECO layout's cells are counted in it.
if {[info exists ::env(ECO_REGION_DEF)]} {
    set region_def $::env(ECO_REGION_DEF)
    if {![file readable $region_def]} { give_up "no readable DEF in ECO_REGION_DEF" }
    set channel [open $region_def]
    set text [read $channel]
    close $channel
    if {![regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text -> region_units] || $region_units != $dbu} {
        give_up "$region_def has no UNITS line of $dbu"
    }
    set found 0
    foreach {- density x0 y0 x1 y1} [regexp -all -inline -line \
            {^\s*- PLACEMENT \+ PARTIAL ([\d.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text] {
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setMaxDensity $density
        incr found
    }
    puts "ECO region taken from $region_def: $found partial blockages"
}

set eco {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} { lappend eco $blockage }
}
check eco_region [expr {[llength $eco] == 1}] "[llength $eco] partial placement blockages"
if {[llength $eco] == 1} {
    set box [[lindex $eco 0] getBBox]
    set density [[lindex $eco 0] getMaxDensity]
    set band_top [expr {[tcl::mathfunc::min {*}$bottoms] - $macro_halo}]
    set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set band_middle [expr {($core_lly + $band_top) / 2.0}]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set free [expr {$area * (1.0 - $density / 100.0)}]
    set mean_cell [expr {$cell_area / [llength $cells]}]
    set needed [expr {$eco_instances * $mean_cell}]
    check eco_place [expr {abs($centre_x - ($core_llx + $core_urx) / 2.0) <= 0.1 * $width \
            && abs($centre_y - $band_middle) <= ($band_top - $core_lly) / 6.0 && [um [$box yMax]] <= $band_top}] \
        [format "centre %.1f %.1f um, core centre x %.1f, band middle y %.1f" $centre_x $centre_y \
            [expr {($core_llx + $core_urx) / 2.0}] $band_middle]
    check eco_size [expr {$free >= $needed}] \
        [format "%.0f um2 left free at %.0f%%, %d instances take %.0f um2" $free $density $eco_instances $needed]
    set used 0.0
    foreach inst $cells {
        set cell [$inst getBBox]
        set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set used [expr {$used + [um $dx] * [um $dy]}] }
    }
    set fill [expr {100.0 * $used / $area}]
    check eco_fill [expr {$fill <= $density + 10.0}] \
        [format "%.0f%% of the ECO region filled, allowed %.0f%%" $fill [expr {$density + 10.0}]]
}

# PINS
set sram_bottom [tcl::mathfunc::min {*}$bottoms]
set channel_west [um [[[lindex $row 2 2] getBBox] xMax]]
set channel_east [um [[[lindex $row 3 2] getBBox] xMin]]
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $::dbu}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $::dbu}]
            set box $shape
            set layer [[$shape getTechLayer] getName]
            set edge none
            if {[$box xMin] <= [$::die xMin]} { set edge west }
            if {[$box xMax] >= [$::die xMax]} { set edge east }
            if {[$box yMin] <= [$::die yMin]} { set edge south }
            if {[$box yMax] >= [$::die yMax]} { set edge north }
            return [list $edge $x $y $layer]
        }
    }
    return {unplaced 0 0 none}
}
set misplaced {}
set counts [dict create mesh 0 core 0 ring 0 scan 0]
set high_pins {}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_index [lsearch $layer_order $top_signal_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lassign [pin_place $bterm] edge x y layer
    if {[lsearch $layer_order $layer] > $top_index} { lappend high_pins $name }
    set ok 1
    if {[string match snp_* $name]} {
        set ok [expr {$edge eq "west" && $y <= $sram_bottom && $layer in $pin_layers_horizontal}]
        dict incr counts mesh
    } elseif {[string match upd* $name] || [string match tx_* $name]} {
        set ok [expr {$edge eq "south"}]
        dict incr counts core
    } elseif {$name eq "ring_rst_n" || $name eq "rst_n"} {
        continue
    } elseif {[string match ring_* $name]} {
        set ok [expr {$edge eq "north" && $x >= $channel_west && $x <= $channel_east}]
        dict incr counts ring
    } elseif {[string match scan_* $name]} {
        set ok [expr {$edge eq "east" && $y <= $sram_bottom}]
        dict incr counts scan
    } elseif {$name eq "clk"} {
        set ok [expr {$edge eq "north" && $x >= [um [$die xMax]] - 5.0}]
    }
    if {!$ok} { lappend misplaced "$name ($edge [format %.2f $x] [format %.2f $y] $layer)" }
}
lassign [pin_place [$block findBTerm clk]] clock_edge clock_x clock_y
foreach name {rst_n ring_rst_n} {
    lassign [pin_place [$block findBTerm $name]] edge x y layer
    if {$edge ne "north" || abs($x - $clock_x) > 5.0} { lappend misplaced "$name ($edge [format %.2f $x] [format %.2f $y])" }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "[dict get $counts mesh] mesh west under SRAM 0, [dict get $counts core] core south,\
 [dict get $counts ring] ring north over channel 1, [dict get $counts scan] scan east, clock and resets at the northeast\
[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 9] {, }]" : ""}]"
check pin_groups [expr {[dict get $counts mesh] > 0 && [dict get $counts core] > 0 && [dict get $counts ring] > 0 \
        && [dict get $counts scan] > 0}] "every port group found"

# ROUTING LAYERS
set limits_file signoff/frome_sf.limits.toml
set limit_top ""
set limit_supply ""
if {[file readable $limits_file]} {
    set channel [open $limits_file]
    set text [read $channel]
    close $channel
    regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> limit_top
    regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
}
lassign [split $signal_layers -] low_layer high_layer
check signal_layers [expr {$high_layer eq $limit_top && $top_signal_layer eq $limit_top \
        && [lsearch $layer_order $low_layer] >= 0 && [lsearch $layer_order $low_layer] < $top_index}] \
    "flow routes signals on $signal_layers, limit top layer '$limit_top'"
check supply_layer [expr {$top_supply_layer eq $limit_supply}] \
    "flow top supply layer $top_supply_layer, limit '$limit_supply'"
check pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above $top_signal_layer"
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} { dict set supply_layers [[$shape getTechLayer] getName] 1 }
        }
    }
}
set supply_layers [dict keys $supply_layers]
set supply_index [lsearch $layer_order $top_supply_layer]
set above {}
foreach layer $supply_layers {
    if {[lsearch $layer_order $layer] > $supply_index} { lappend above $layer }
}
check supply_straps [expr {"M8" in $supply_layers && "M9" in $supply_layers && [llength $above] == 0}] \
    "supply wires on [lsort $supply_layers]"

# SCAN
# An enable must reach the port through buffers, or through inverters in pairs.
proc from_scan_enable {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return [expr {$inversions % 2 == 0}] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set master_name [[[$driver getInst] getMaster] getName]
        if {[regexp {^(CK)?INV} $master_name]} {
            incr inversions
        } elseif {![string match BUF* $master_name]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set flops 0
set plain {}
set no_enable {}
set no_input {}
set gates 0
set gates_off {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        lappend plain "[$inst getName] ($master_name)"
    } elseif {[string match SDF* $master_name]} {
        incr flops
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} { lappend no_enable [$inst getName] }
        if {[[$inst findITerm SI] getNet] eq "NULL"} { lappend no_input [$inst getName] }
    } elseif {[string match ICG* $master_name]} {
        incr gates
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} { lappend gates_off [$inst getName] }
    }
}
check scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
    "$flops scan flops, [llength $plain] plain[expr {[llength $plain] ? ": [join [lrange $plain 0 4] {, }]" : ""}]"
check scan_enable [expr {$flops > 0 && [llength $no_enable] == 0 && [llength $no_input] == 0}] \
    "SE from scan_en on all but [llength $no_enable], SI open on [llength $no_input]"
check clock_gates [expr {[llength $gates_off] == 0}] "$gates clock gates, [llength $gates_off] with SE off scan_en"

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
