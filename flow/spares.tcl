source flow/settings.tcl
load_stage $build_dir/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Without LAYOUT_SPARES=1 the placement passes on as it is.
if {!([info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) eq "1")} {
    puts "Spares: none, LAYOUT_SPARES is not 1"
    write_stage 4_spares 1
    exit 0
}

# BAND
# The logic band runs from the core's lower edge to the SRAM row less its halo.
set core [$block getCoreArea]
set band_top [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
    }
}
set band [list [$core xMin] [$core yMin] [$core xMax] $band_top]
puts [format "Logic band: %.3f to %.3f um wide, %.3f to %.3f um high" \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] \
    [expr {[$core yMin] / double($dbu)}] [expr {$band_top / double($dbu)}]]

# REGIONS
proc trimmed_range {values} {
    global spare_trim
    set sorted [lsort -integer $values]
    set last [expr {[llength $sorted] - 1}]
    set cut [expr {int($last * $spare_trim / 100.0)}]
    return [list [lindex $sorted $cut] [lindex $sorted [expr {$last - $cut}]]]
}

proc region_box {patterns where} {
    global block band
    if {![llength $patterns]} { return $band }
    set xs {}
    set ys {}
    # A pattern net:NAME stands for the cells on the nets of that name, such as the kept nets.
    set cells {}
    foreach pattern $patterns {
        if {![string match net:* $pattern]} continue
        foreach net [$block getNets] {
            if {![string match [string range $pattern 4 end] [string map {\\ {}} [$net getName]]]} continue
            foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] 1 }
        }
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set found [dict exists $cells [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found 1 }
        }
        if {$found && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} { error "no placed cell matches $patterns" }
    lassign [trimmed_range $xs] x0 x1
    lassign [trimmed_range $ys] y0 y1
    if {$where eq "band"} {
        set top [lindex $band 3]
        set y1 [expr {min($y1, $top)}]
        set y0 [expr {min($y0, $y1)}]
    }
    return [list $x0 $y0 $x1 $y1 [llength $xs]]
}

# ROW SPACE
# Free intervals are kept per row, cut by every placed instance and every placement blockage,
# the ECO region among them. The spares go into the gaps of the legal placement, so that no cell
# moves for them and the clock tree and repairs that follow see the placement as it was.
set site_width 0
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set row_levels [lsort -integer [dict keys $row_pieces]]

set taken {}
proc take {x0 y0 x1 y1} {
    global taken row_levels row_height
    foreach level $row_levels {
        if {$level + $row_height <= $y0 || $level >= $y1} continue
        dict lappend taken $level [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Leftmost x on the row level nearest to x for a piece of the given width, or "" if none fits.
proc free_spot {level x width} {
    global row_pieces taken site_width
    set busy [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}]
    set best ""
    foreach piece [dict get $row_pieces $level] {
        lassign $piece row_x0 row_x1 orient
        set gaps [list [list $row_x0 $row_x1]]
        foreach interval $busy {
            lassign $interval b0 b1
            set cut {}
            foreach gap $gaps {
                lassign $gap g0 g1
                if {$b1 <= $g0 || $b0 >= $g1} { lappend cut $gap; continue }
                if {$b0 > $g0} { lappend cut [list $g0 $b0] }
                if {$b1 < $g1} { lappend cut [list $b1 $g1] }
            }
            set gaps $cut
        }
        foreach gap $gaps {
            lassign $gap g0 g1
            set first [expr {$row_x0 + (($g0 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {$row_x0 + (($g1 - $width - $row_x0) / $site_width) * $site_width}]
            if {$last < $first} continue
            set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
            set spot [expr {max($first, min($last, $want))}]
            set miss [expr {abs($spot + $width / 2 - $x)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $spot $orient] }
        }
    }
    return $best
}

# GROUPS
proc group_cells {region} {
    global spare_groups spare_flavour
    set content [dict get $spare_groups [expr {[dict exists $spare_groups $region] ? $region : "default"}]]
    set cells {}
    dict for {type count} $content {
        set master [[ord::get_db] findMaster $type$spare_flavour]
        if {$master eq "NULL"} { error "no spare master $type$spare_flavour" }
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list [expr {$count > 1 ? "${type}_$k" : $type}] $master]
        }
    }
    return $cells
}

# Each cell, the widest first, goes to the free sites nearest the grid point on the row levels
# within spare_spacing of it, so a group fills the gaps around its point.
proc place_group {x y cells} {
    global row_levels row_height spare_spacing dbu
    set reach [expr {$spare_spacing * $dbu}]
    set levels {}
    foreach level $row_levels {
        set rise [expr {abs($level + $row_height / 2 - $y)}]
        if {$rise <= $reach} { lappend levels [list $rise $level] }
    }
    set spots {}
    set sized [lmap cell $cells { list {*}$cell [[lindex $cell 1] getWidth] }]
    foreach cell [lsort -decreasing -integer -index 2 $sized] {
        set width [lindex $cell 2]
        set best ""
        foreach entry $levels {
            lassign $entry rise level
            set spot [free_spot $level $x $width]
            if {$spot eq ""} continue
            lassign $spot miss row_x orient
            set distance [expr {$miss + $rise}]
            if {$distance > $reach} continue
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $level $row_x $orient] }
        }
        if {$best eq ""} { error "no free sites for [lindex $cell 0] within $spare_spacing um of ($x, $y)" }
        lassign $best - level row_x orient
        take $row_x $level [expr {$row_x + $width}] [expr {$level + $row_height}]
        lappend spots [list $level $row_x $orient [list [lrange $cell 0 1]]]
    }
    return $spots
}

set tie_master [[ord::get_db] findMaster $spare_tie$spare_flavour]
set clock_net [$block findNet clk]
set enable_net [$block findNet scan_en]
set groups {}
set summary {}

foreach {region patterns columns lines where} $spare_regions {
    lassign [region_box $patterns $where] x0 y0 x1 y1 found
    set placed 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {round($y0 + ($line + 0.5) * ($y1 - $y0) / $lines)}]
            set near 0
            foreach group $groups {
                lassign $group other - gx gy
                if {$other ne $region && hypot($gx - $x, $gy - $y) < $spare_spacing * $dbu} { set near 1; break }
            }
            if {$near} continue

            set prefix spare_${region}_$placed
            set low_net [odb::dbNet_create $block ${prefix}_low]
            set cells [concat [group_cells $region] [list [list tie $tie_master]]]
            foreach spot [place_group $x $y $cells] {
                lassign $spot level cell_x orient piece
                foreach cell $piece {
                    lassign $cell type master
                    set inst [odb::dbInst_create $block $master ${prefix}_$type]
                    $inst setOrient $orient
                    $inst setLocation $cell_x $level
                    $inst setPlacementStatus FIRM
                    set cell_x [expr {$cell_x + [$master getWidth]}]
                    if {$type eq "tie"} {
                        [$inst findITerm L] connect $low_net
                        $inst setDoNotTouch 1
                    } elseif {[string match SDF* [$master getName]]} {
                        # SI waits on scan_en for the stitch, as after the scan swap. The flop
                        # gets no dont_touch, which the tree builder refuses on a sink.
                        [$inst findITerm CLK] connect $clock_net
                        [$inst findITerm SE] connect $enable_net
                        [$inst findITerm SI] connect $enable_net
                        [$inst findITerm D] connect $low_net
                    } else {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} { $iterm connect $low_net }
                        }
                        $inst setDoNotTouch 1
                    }
                    if {$type ne "tie"} { dict lappend summary $region [$master getName] }
                }
            }
            $low_net setDoNotTouch 1
            lappend groups [list $region $placed $x $y]
            incr placed
        }
    }
    puts [format "Spare region %s: %s cells, box %.1f %.1f to %.1f %.1f um, %d groups" $region \
        [expr {[llength $patterns] ? $found : "no"}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $placed]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# REPORTS
set total_cells 0
set total_area 0.0
dict for {region masters} $summary {
    set area 0.0
    set counts {}
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr counts [string map [list $spare_flavour {}] $name]
    }
    set ties [llength [lsearch -all -index 0 $groups $region]]
    set area [expr {$area + $ties * double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu}]
    puts [format "Spares %s: %d groups, %d cells and %d ties, %.1f um2: %s" $region $ties [llength $masters] \
        $ties $area [join [lmap {type count} $counts {string cat $type " " $count}] ", "]]
    incr total_cells [expr {[llength $masters] + $ties}]
    set total_area [expr {$total_area + $area}]
}
puts [format "Spares: %d groups, %d cells with their ties, %.1f um2" [llength $groups] $total_cells $total_area]
foreach group $groups {
    lassign $group region index x y
    puts [format "Spare group %s %d at %.1f %.1f um" $region $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

write_stage 4_spares 1
