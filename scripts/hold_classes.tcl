source flow/settings.tcl

# INPUTS
set database [expr {[info exists ::env(HOLD_CLASSES_DB)] ? $::env(HOLD_CLASSES_DB) : "$build_dir/6_final.odb"}]
set spef [file rootname $database].spef
set table_file [expr {[info exists ::env(HOLD_CLASSES_TSV)] ? $::env(HOLD_CLASSES_TSV) : "[file rootname $database]_hold_classes.tsv"}]

proc fail {message} {
    puts "hold-classes: FAIL $message"
    exit 1
}

# The nearest clock gate above a register's clock leaf, or the root for an ungated leaf.
proc gate_of {leaf} {
    global gate_cache
    if {[info exists gate_cache($leaf)]} { return $gate_cache($leaf) }
    set net $leaf
    set gate root
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    set gate_cache($leaf) $gate
    return $gate
}

proc clock_leaf {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { return "" }
    foreach pin_name {CLK clk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc pin_owner {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_property $pin instance]]
}

proc is_port_pin {pin} {
    return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}]
}

try {
    foreach file [list $database] {
        if {![file exists $file]} { fail "missing $file" }
    }

    # LOAD
    set netlist_file [expr {[file exists [file rootname $database].v] ? "[file rootname $database].v" : $netlist}]
    read_corner_libraries $netlist_file
    read_db $database
    read_clocked_constraints
    set_layer_parasitics
    if {[file exists $spef]} {
        read_spef $spef
        set wires "extracted ($spef)"
    } else {
        estimate_parasitics -placement
        set wires "estimated from placement"
    }
    puts "hold-classes: $database, wires $wires, $sdc_file with scan_en free"

    set block [ord::get_db_block]
    set holds {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend holds [$inst getName] }
    }
    if {![llength $holds]} { fail "no hold-repair instance in $database" }

    # PATHS
    # Each hold cell is put in the class of the worst hold path through its output, at the corner
    # where that path is worst.
    set channel [open $table_file w]
    puts $channel "# instance\tmaster\tclass\tcorner\tslack_ps\thold_cell_delay_ps\tlaunch_ps\tcapture_ps\tstartpoint\tendpoint"
    set unmatched {}
    foreach name $holds {
        set output [get_pins -quiet $name/Y]
        if {$output eq ""} {
            lappend unmatched $name
            continue
        }
        set worst ""
        foreach corner $corners {
            set ends [find_timing_paths -through $output -path_delay min -corner $corner]
            if {![llength $ends]} continue
            set end [lindex $ends 0]
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $end $slack $corner] }
        }
        if {$worst eq ""} {
            lappend unmatched $name
            continue
        }
        lassign $worst end slack corner
        set start_pin [get_property $end startpoint]
        set end_pin [get_property $end endpoint]
        set start_owner [pin_owner $start_pin]
        set end_owner [pin_owner $end_pin]
        set points [get_property $end points]
        set launch [get_property [lindex $points 0] arrival]
        set capture [sta::time_sta_ui [$end target_clk_delay]]

        # Time spent in hold cells along the path.
        set cell_delay 0.0
        set previous_arrival ""
        set previous_cell ""
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set owner [pin_owner $pin]
            if {$owner ne "" && $owner eq $previous_cell && [regexp {^hold[0-9]+$} $owner]} {
                set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
            }
            set previous_cell $owner
            set previous_arrival $arrival
        }

        # CLASS
        set end_pin_name [get_property $end_pin name]
        if {[is_port_pin $start_pin] || [is_port_pin $end_pin]} {
            set class ports
        } elseif {[get_property [get_property $start_pin instance] ref_name] eq $macro_master
                  || [get_property [get_property $end_pin instance] ref_name] eq $macro_master} {
            set class "SRAM pins"
        } elseif {$end_pin_name eq "SI"} {
            set class "scan shift"
        } elseif {[string match ICG* [get_property [get_property $end_pin instance] ref_name]]} {
            set class "clock gate enables"
        } else {
            set launch_leaf [clock_leaf $start_owner]
            set capture_leaf [clock_leaf $end_owner]
            if {$launch_leaf eq "" || $capture_leaf eq ""} {
                set class "other"
            } elseif {$launch_leaf eq $capture_leaf} {
                set class "one leaf"
            } elseif {[gate_of $launch_leaf] eq [gate_of $capture_leaf]} {
                set class "leaves of one gate"
            } else {
                set class "across gates"
            }
        }
        set master [get_property [get_cells $name] ref_name]
        puts $channel [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $name $master $class $corner \
            $slack $cell_delay $launch $capture [get_full_name $start_pin] [get_full_name $end_pin]]
        dict lappend classes $class [list $name $slack $cell_delay $launch $capture [get_full_name $end_pin] $corner $master]
    }
    close $channel
    if {[llength $unmatched]} {
        fail "[llength $unmatched] hold cells on no timed path: [lrange $unmatched 0 9]"
    }

    # TABLE
    # Arrivals are the clock's at the launching and the capturing register, at the worst corner,
    # averaged over the class; ports and SRAMs count the clock arrival of their reference.
    puts [format "%-20s %7s %6s %6s %9s %10s %10s %9s %9s %9s" class cells BUFx2 other endpoints at_FF \
        launch_ps capture_ps skew_ps cell_ps]
    set total 0
    foreach class {"one leaf" "leaves of one gate" "across gates" "clock gate enables" "scan shift" ports "SRAM pins" other} {
        if {![dict exists $classes $class]} {
            puts [format "%-20s %7d" $class 0]
            continue
        }
        set entries [dict get $classes $class]
        set count [llength $entries]
        incr total $count
        set small 0
        set at_ff 0
        set launch_sum 0.0
        set capture_sum 0.0
        set delay_sum 0.0
        set endpoints {}
        foreach entry $entries {
            lassign $entry name slack cell_delay launch capture end_name corner master
            if {[string match BUFx2_* $master]} { incr small }
            if {$corner eq "ff"} { incr at_ff }
            set launch_sum [expr {$launch_sum + $launch}]
            set capture_sum [expr {$capture_sum + $capture}]
            set delay_sum [expr {$delay_sum + $cell_delay}]
            dict set endpoints $end_name 1
        }
        puts [format "%-20s %7d %6d %6d %9d %10d %10.1f %10.1f %9.1f %9.1f" $class $count $small \
            [expr {$count - $small}] [dict size $endpoints] $at_ff [expr {$launch_sum / $count}] \
            [expr {$capture_sum / $count}] [expr {($capture_sum - $launch_sum) / $count}] [expr {$delay_sum / $count}]]
    }
    puts [format "%-20s %7d" total $total]
    if {$total != [llength $holds]} { fail "classified $total of [llength $holds] hold cells" }
    puts "hold-classes: $total hold cells classified, table in $table_file"
    exit 0
} on error {message} {
    fail "error: $message"
}
