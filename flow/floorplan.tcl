source flow/settings.tcl

# DESIGN
read_libraries $netlist
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_layer_parasitics

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA WITH SCAN TWINS
set cell_area 0.0
set scan_area 0.0
set cell_count 0
set flop_count 0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $macro_master} { lappend srams $inst }
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flop_count
    }
    set scan_area [expr {$scan_area + $area}]
}
set needed_core [expr {($scan_area + $macro_area) / ($target_utilization / 100.0)}]
set needed_width [expr {sqrt($needed_core * $target_aspect)}]
set needed_height [expr {$needed_core / $needed_width}]
puts [format "Cells: %d, %.1f um2 as synthesized, %.1f um2 with %d scan twins" \
    $cell_count $cell_area $scan_area $flop_count]
puts [format "Macros: %d SRAMs, %.1f um2" [llength $srams] $macro_area]
puts [format "At %.0f%% utilization and %.1f:1 the core needs %.0f um2, %.1f x %.1f um" \
    $target_utilization $target_aspect $needed_core $needed_width $needed_height]
if {[llength $srams] != 8} {
    error "expected 8 instances of $macro_master, found [llength $srams]"
}

# OUTLINE
# The core width is a whole number of sites in each of four SRAM pairs. The SRAMs' lower edge
# stands on a row and on an M4 track, which repeat together every macro_grid, and the core
# ends at the first row boundary above the SRAM row.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set pair_sites [expr {int(floor($core_width / 4.0 / $site_width))}]
set pair_pitch [expr {$pair_sites * $site_width}]
set width [expr {4 * $pair_pitch}]
set sram_rows [expr {int(ceil($sram_height / $row_height - 1e-6))}]
set band_steps [expr {int(round(($core_height - $sram_rows * $row_height) / $macro_grid))}]
set band_height [expr {$band_steps * $macro_grid}]
set height [expr {$band_height + $sram_rows * $row_height}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $width}]
set core_ury [expr {$core_lly + $height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
puts [format "Core: %.3f x %.3f um (set %.1f x %.1f), %.0f um2, die %.3f x %.3f um" \
    $width $height $core_width $core_height [expr {$width * $height}] $die_urx $die_ury]
puts [format "Utilization with scan twins: %.1f%% of this core" \
    [expr {100.0 * ($scan_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# SRAM ROW
# Bank b's SRAM is the b-th from the west. In each pair the west SRAM is mirrored, so both
# pin edges face the channel, and pairs stand back to back. The SRAMs' M4 obstructions reach
# their edges, so back-to-back SRAMs keep the kit's wide-metal spacing between them.
set east_offset [expr {floor(($pair_pitch - $sram_width - $sram_spacing) / $site_width + 1e-6) * $site_width}]
set channel [expr {$east_offset - $sram_width}]
set sram_y [expr {$core_lly + $band_height}]
set bank_srams {}
foreach inst $srams {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "no bank index in SRAM instance [$inst getName]"
    }
    lappend bank_srams [list $bank $inst]
}
set bank_srams [lsort -integer -index 0 $bank_srams]
foreach entry $bank_srams {
    lassign $entry bank inst
    set pair [expr {$bank / 2}]
    set x [expr {$core_llx + $pair * $pair_pitch}]
    set orient MY
    if {$bank % 2} {
        set x [expr {$x + $east_offset}]
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "SRAM %d: %s at %.3f %.3f %s" $bank [$inst getName] $x $sram_y $orient]
}
puts [format "SRAM pairs: pitch %.3f um, channel %.3f um, lower edge at %.3f um, %.3f um under the core edge" \
    $pair_pitch $channel $sram_y [expr {$core_ury - $sram_y - $sram_height}]]

# KEEP-OUTS
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces beside a macro that are too short for a tap are blocked, so no cell lands there.
set short_pieces 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [expr {double([$box xMax] - [$box xMin]) / $dbu}]
    if {$length >= $short_row_limit} continue
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr short_pieces
}
puts "Row pieces under $short_row_limit um blocked: $short_pieces"

# ECO REGION
# Whitespace for the ECO sits at the middle of the band south of the SRAMs, beside the conflict
# unit. It holds twice the area of the ECO's instances at the netlist's mean cell size, and a
# partial blockage keeps placement to a fifth of it.
set mean_cell [expr {$scan_area / $cell_count}]
set eco_free [expr {2.0 * $eco_instances * $mean_cell}]
set eco_area [expr {$eco_free / (1.0 - $eco_max_density / 100.0)}]
set eco_rows [expr {int(ceil(sqrt($eco_area) / $row_height))}]
set eco_height [expr {$eco_rows * $row_height}]
set eco_width [expr {ceil($eco_area / $eco_height / $site_width) * $site_width}]
set band_top [expr {$sram_y - $macro_halo}]
set eco_x [expr {$core_llx + floor(($width - $eco_width) / 2.0 / $site_width) * $site_width}]
set eco_y [expr {$core_lly + floor((($band_top - $core_lly) - $eco_height) / 2.0 / $row_height) * $row_height}]
create_blockage -region [list $eco_x $eco_y [expr {$eco_x + $eco_width}] [expr {$eco_y + $eco_height}]] \
    -max_density $eco_max_density
puts [format "ECO region: %.3f x %.3f um at %.3f %.3f, %.0f um2 free at %d%% fill, mean cell %.3f um2" \
    $eco_width $eco_height $eco_x $eco_y [expr {$eco_width * $eco_height * (1 - $eco_max_density / 100.0)}] \
    $eco_max_density $mean_cell]

# PINS
# Every signal pin keeps the name, layer, shape and position that release 1.2 gave it, as
# drawn from that release's final DEF, so that the cluster's top takes either speed grade.
# Clock and resets stand in the die margin east of SRAM 7, the mesh stop's pins on the west edge
# below SRAM 0, the cores' on the south edge, the ring's on the north edge over channel 1 and the
# scan ports on the east edge below SRAM 7.
set channel [open $pin_reference]
set placed 0
while {[gets $channel line] >= 0} {
    if {![regexp {^pin (\S+) \S+ port 0 at (-?\d+) (-?\d+) N layer (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} \
            $line -> name x y layer x0 y0 x1 y1]} continue
    if {$name in {VDD VSS}} continue
    # The shapes go in as drawn, since some are an odd number of database units wide.
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: no port $name for $pin_reference" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus PLACED
    incr placed
}
close $channel
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^VDD$|^VSS$}]]
if {$placed != $signal_ports} {
    error "pins: $placed placed from $pin_reference, against $signal_ports signal ports"
}
puts "Pins: $placed placed as in $pin_reference"

# SCAN FLOPS
source flow/scan_swap.tcl

report_design_area
write_stage 2_floorplan 1
