source flow/settings.tcl

# INPUTS
set database [expr {[info exists ::env(CLOCK_CHECK_DB)] ? $::env(CLOCK_CHECK_DB) : "$build_dir/6_final.odb"}]
set spef [file rootname $database].spef
set netlist_file [file rootname $database].v
set sdc [expr {[info exists ::env(CLOCK_CHECK_SDC)] ? $::env(CLOCK_CHECK_SDC) : "constraints/func_900.sdc"}]
set mode [file rootname [file tail $sdc]]

proc finish {faults} {
    global mode
    if {[llength $faults]} {
        puts "clock-check $mode: FAIL [join $faults {; }]"
        exit 1
    }
    puts "clock-check $mode: PASS"
    exit 0
}

proc list_pins {title pins} {
    if {![llength $pins]} return
    puts "$title: [llength $pins]"
    foreach line [lrange $pins 0 9] { puts "  $line" }
    if {[llength $pins] > 10} { puts "  ..." }
}

# The latest rising arrival at the pin at one corner, by clock: {clock {arrival source_edge propagated}}.
proc rising_arrivals {pin corner} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> scene clock edge kind]} continue
        if {$scene ne $corner} continue
        set arrival [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
        if {[dict exists $found $clock] && [lindex [dict get $found $clock] 0] >= $arrival} continue
        dict set found $clock [list $arrival $edge [expr {$kind eq "prop"}]]
    }
    $paths finish
    return $found
}

try {
    set missing {}
    foreach file [list $database $spef $netlist_file $sdc] {
        if {![file exists $file]} { lappend missing $file }
    }
    if {[llength $missing]} { finish [list "missing [join $missing {, }]"] }

    # LOAD
    read_corner_libraries $netlist_file
    read_db $database
    read_spef $spef
    set faults {}

    # CONSTRAINTS
    # The SDC is read here and not by read_clocked_constraints, which frees scan_en and so would
    # time both modes alike. Shift mode keeps scan_en at 1. The clock gates still pass the rising
    # edge then, because their CLK to GCLK rise arc has no condition. A timer that dropped the arc
    # would leave the gated registers without an arrival, which fails below.
    sta::with_output_to_variable sdc_messages { set sdc_failed [catch {read_sdc $sdc} sdc_error] }
    puts -nonewline $sdc_messages
    if {$sdc_failed} { error $sdc_error }
    set unmatched [regexp -all -line {STA-03[0-9][0-9]\].* not found} $sdc_messages]
    if {$unmatched} { lappend faults "$unmatched unmatched objects in $sdc" }
    set_propagated_clock [all_clocks]
    puts "clock-check $mode: $database with $spef, $sdc, corner SS"

    # PARASITICS
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare_drivers {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin is_clock]} { lappend bare_drivers $name }
    }
    list_pins "Clock drivers without parasitics" $bare_drivers
    if {[llength $bare_drivers]} { lappend faults "[llength $bare_drivers] clock drivers without parasitics" }

    # SINKS
    # Every register clock pin by its library role, and every SRAM clk pin.
    set sinks {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
        dict set sinks [get_full_name $pin] [list $pin register]
    }
    set sram_count 8
    set srams [get_cells -hierarchical -filter "ref_name == $macro_master" *]
    foreach inst $srams {
        set pin [$inst find_pin clk]
        if {$pin eq "NULL"} {
            lappend faults "[get_full_name $inst] has no clk pin"
            continue
        }
        dict set sinks [get_full_name $pin] [list $pin sram]
    }
    if {[llength $srams] != $sram_count} { lappend faults "[llength $srams] SRAMs, expected $sram_count" }
    if {![dict size $sinks]} { finish [concat $faults [list "no clock sinks found"]] }

    # ARRIVALS
    set corner ss
    set clock_names {clk ring_clk}
    set arrivals {}
    set unclocked {}
    set multiple {}
    set wrong {}
    dict for {name entry} $sinks {
        lassign $entry pin kind
        set found [rising_arrivals $pin $corner]
        if {![dict size $found]} {
            lappend unclocked $name
            continue
        }
        if {[dict size $found] > 1} {
            lappend multiple "$name ([join [dict keys $found] {, }])"
            continue
        }
        dict for {clock value} $found { lassign $value arrival edge propagated }
        if {$clock ni $clock_names} {
            lappend wrong "$name (clock $clock)"
        } elseif {$edge ne "^"} {
            lappend wrong "$name (inverted $clock)"
        } elseif {!$propagated} {
            lappend wrong "$name (ideal $clock)"
        } else {
            dict lappend arrivals $clock [list $arrival $name $kind]
        }
    }
    list_pins "Sinks without a clock arrival" $unclocked
    list_pins "Sinks with more than one clock" $multiple
    list_pins "Sinks with an unexpected clock" $wrong
    if {[llength $unclocked]} { lappend faults "[llength $unclocked] sinks without a clock arrival" }
    if {[llength $multiple]} { lappend faults "[llength $multiple] sinks with more than one clock" }
    if {[llength $wrong]} { lappend faults "[llength $wrong] sinks with an unexpected clock" }

    # SPREAD BY CLOCK
    set table {}
    set extremes {}
    foreach clock $clock_names {
        set entries [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : {}}]
        set registers [llength [lsearch -all -index 2 $entries register]]
        set sram_pins [llength [lsearch -all -index 2 $entries sram]]
        puts "Clock $clock: $registers register clock pins, $sram_pins SRAM clk pins"
        if {!$registers} { lappend faults "no register on $clock" }
        if {$clock eq "clk" && $sram_pins != $sram_count} {
            lappend faults "$sram_pins of $sram_count SRAM clk pins on clk"
        }
        if {$clock ne "clk" && $sram_pins} { lappend faults "$sram_pins SRAM clk pins on $clock" }
        if {![llength $entries]} {
            lappend table [format "%-9s %-9s %9d %5d %6d %9s %9s %7s %9s %11s   FAIL" \
                $mode $clock 0 0 0 - - - - "$skew_target/$insertion_target"]
            continue
        }

        set sorted [lsort -real -index 0 $entries]
        set earliest [lindex $sorted 0 0]
        set latest [lindex $sorted end 0]
        set skew [expr {$latest - $earliest}]
        set result PASS
        if {$skew > $skew_target} {
            lappend faults [format "%s skew %.1f ps over %d" $clock $skew $skew_target]
            set result FAIL
        }
        if {$latest > $insertion_target} {
            lappend faults [format "%s insertion %.1f ps over %d" $clock $latest $insertion_target]
            set result FAIL
        }
        # The cluster L2 shares the clk tap, so a clk sink may not lead the L2's sinks by more than the skew target.
        set floor [expr {$clock eq "clk" ? $insertion_floor : 0}]
        if {$earliest < $floor} {
            lappend faults [format "%s earliest sink %.1f ps under %d" $clock $earliest $floor]
            set result FAIL
        }
        lappend table [format "%-9s %-9s %9d %5d %6d %9.1f %9.1f %7.1f %9.1f %11s   %s" $mode $clock \
            $registers $sram_pins [llength $entries] $earliest $latest $skew $latest \
            "$skew_target/$floor-$insertion_target" $result]
        dict set extremes $clock latest [lreverse [lrange $sorted end-4 end]]
        dict set extremes $clock earliest [lrange $sorted 0 4]
    }

    # REPORT
    dict for {clock sides} $extremes {
        dict for {side entries} $sides {
            puts "Clock $clock, $side sinks at SS (ps):"
            foreach entry $entries {
                lassign $entry arrival name kind
                puts [format "  %8.1f  %s%s" $arrival $name [expr {$kind eq "sram" ? " (SRAM)" : ""}]]
            }
        }
    }
    puts [format "%-9s %-9s %9s %5s %6s %9s %9s %7s %9s %11s   %s" mode clock registers srams pins \
        earliest latest skew insertion target result]
    foreach line $table { puts $line }
    finish $faults
} on error {message} {
    finish [list "error: $message"]
}
