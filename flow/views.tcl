source flow/settings.tcl
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)
set final_netlist $build_dir/6_final.v

# ABSTRACT
if {$view eq "lef"} {
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    write_abstract_lef -bloat_occupied_layers $output.abstract

    proc rect {box} {
        global dbu
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
        return "      RECT [join $corners] ;"
    }

    # Closed layers, from M1 to the top signal layer
    set closed {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        lappend closed [$layer getName]
        if {[$layer getName] eq $top_signal_layer} break
    }

    # Straps above them
    # The tool closes every occupied layer, M8 and M9 too, which would cut the cluster grid
    # where it crosses the block. Those layers keep their straps instead, less the M9 straps
    # that are already the supply pins. Via enclosures lie inside the straps and are left out.
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_boxes [rect $box] }
        }
    }
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in $closed || [rect $box] in $pin_boxes} continue
                dict lappend straps $layer [rect $box]
            }
        }
    }

    # Obstructions in place of the tool's
    set channel [open $output.abstract]
    set text [read $channel]
    close $channel
    set obstructions [string first "\n  OBS\n" $text]
    if {$obstructions < 0} { error "no OBS section in $output.abstract" }
    set lines [list [string range $text 0 $obstructions-1] "  OBS"]
    foreach layer $closed {
        lappend lines "    LAYER $layer ;" [rect [$block getDieArea]]
    }
    dict for {layer boxes} $straps {
        lappend lines "    LAYER $layer ;" {*}$boxes
    }
    lappend lines "  END" "END $design" "" "END LIBRARY"
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
    file delete $output.abstract
    puts "Abstract: [llength $closed] closed layers ([join $closed {, }]),\
 [llength [concat {*}[dict values $straps]]] strap obstructions on [join [dict keys $straps] {, }]"
}

# TIMING MODEL
# One corner a session, because with several loaded the fast model takes the slow corner's
# clock-to-output. The SDC comes without set_driving_cell, which the model would otherwise
# add to every arc.
if {$view eq "liberty"} {
    set corner $::env(VIEW_CORNER)
    set corner_names [list _SS_ _[string toupper $corner]_]
    set libs [lmap lib [concat $lvt_libs $hold_libs] {string map $corner_names $lib}]
    if {[netlist_uses_slvt $final_netlist]} {
        lappend libs {*}[lmap lib $slvt_libs {string map $corner_names $lib}]
    }
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    read_db $build_dir/6_final.odb
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build_dir/6_final.spef
    report_checks -path_delay min_max -format end
    write_timing_model -library_name ${design}_$corner -cell_name $design $output
}

# RESOLVED SDC
# Read on the routed block with its extracted wires, at SS and FF as the flow times it from
# the clock tree on, so that each port budget gets the reference pin that at_mean_arrival
# picks there.
if {$view eq "sdc"} {
    set mode_sdc $::env(VIEW_SDC)
    read_corner_libraries $final_netlist
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    write_sdc $output.written

    # The driving cell was named without a library, so that every corner takes its own.
    # write_sdc pins it to the SS library, and the name is taken out again.
    set channel [open $output.written]
    set written [split [read $channel] \n]
    close $channel
    set lines [list "# Written by flow/views.tcl from $mode_sdc on the routed $design\
 (6_final.odb, 6_final.spef), with each port budget's reference pin resolved."]
    foreach line $written {
        if {[string match "set_driving_cell *" $line]} {
            regsub { -library \S+} $line {} line
        }
        # The SRAM derates come once for each corner's copy of its library.
        if {[string match "set_timing_derate *" $line] && $line in $lines} continue
        lappend lines $line
    }
    set channel [open $output w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    file delete $output.written
}
