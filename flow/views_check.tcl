source flow/settings.tcl
set check $::env(VIEW_CHECK)
set output $::env(VIEW_OUTPUT)

# LEF AND LIBERTY READ BACK
if {$check eq "models"} {
    read_db $build_dir/6_final.odb
    set block [ord::get_db_block]
    set faults {}

    set ports {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supplies [$bterm getName]
        } else {
            lappend ports [$bterm getName]
        }
    }
    set ports [lsort $ports]
    set supplies [lsort $supplies]
    set report [list "Block $design: [llength $ports] signal ports, supplies [join $supplies {, }]"]

    # Abstract
    read_lef -library $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        lappend faults "no macro $design in $::env(VIEW_LEF)"
    } else {
        set pins {}
        set supply_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supply_pins [$mterm getName]
            } else {
                lappend pins [$mterm getName]
            }
        }
        if {[lsort $pins] ne $ports} { lappend faults "LEF pins differ from the block's ports" }
        if {[lsort $supply_pins] ne $supplies} { lappend faults "LEF supply pins differ from the block's" }
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            lappend faults "LEF size differs from the die"
        }
        lappend report "LEF: [llength $pins] pins, supplies [join [lsort $supply_pins] {, }],\
 [$master getWidth] x [$master getHeight] dbu"
    }

    # Timing models
    foreach lib_file $::env(VIEW_LIBERTY) {
        read_liberty $lib_file
        set library [file rootname [file tail $lib_file]]
        set cell [get_lib_cells -quiet $library/$design]
        if {$cell eq ""} {
            lappend faults "no cell $design in $lib_file"
            continue
        }
        set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
        if {$pins ne $ports} { lappend faults "$lib_file: pins differ from the block's ports" }
        set arcs [get_timing_edges -of_objects $cell]
        set timed {}
        set roles {}
        foreach arc $arcs {
            dict set timed [get_name [$arc from]] 1
            dict set timed [get_name [$arc to]] 1
            dict incr roles [$arc role]
        }
        set untimed {}
        foreach pin $pins {
            if {![dict exists $timed $pin]} { lappend untimed $pin }
        }
        if {![llength $arcs]} { lappend faults "$lib_file: no timing arcs" }
        lappend report "$library: [llength $pins] pins, [llength $arcs] arc sets\
 ([join [lmap {role count} $roles {string cat $count " " $role}] {, }]), without arcs: [join $untimed {, }]"
    }

    set summary [join [concat $report [lmap fault $faults {string cat "FAULT " $fault}]] \n]
    set channel [open $output w]
    puts $channel $summary
    close $channel
    puts $summary
    if {[llength $faults]} { exit 1 }
}

# SDC ROUND TRIP
# The worst slacks, overall and at the ports, that an SDC gives on the routed block. The
# resolved copy must give the same as the mode's own file.
if {$check eq "sdc"} {
    read_corner_libraries $build_dir/6_final.v
    read_db $build_dir/6_final.odb
    read_spef $build_dir/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    proc worst {args} {
        set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
        if {![llength $paths]} { return none }
        format %.2f [get_property [lindex $paths 0] slack]
    }
    set lines {}
    foreach corner $corners {
        foreach side {max min} {
            lappend lines [format "%s %s: all %s, from inputs %s, to outputs %s" $corner $side \
                [format %.2f [worst_slack -$side -corner $corner]] \
                [worst -path_delay $side -corner $corner -from [all_inputs -no_clocks]] \
                [worst -path_delay $side -corner $corner -to [all_outputs]]]
        }
    }
    set channel [open $output w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}
