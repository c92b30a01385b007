set out $::env(SYNTH_OUT)
set threads $::env(THREADS)
set libraries $::env(SYNTH_LIBS)
set sources $::env(RTL_FILES)
set sdc $::env(SYNTH_SDC)

# LIBRARIES
# The first library sets the units, so the standard cells come first and the SRAM last.
foreach library $libraries {
    read_liberty $library
}

# The platform's bars, and DFFHQx4, which has no scan twin, so that every flop maps to the
# DFFHQN family that the scan swap expects. Falling-edge, set-reset flops and latches are barred too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* DHL* DLL*}

# A metal-only change is built from the spare cells alone, so every other cell is barred.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set_dont_use [get_lib_cells *]
    unset_dont_use $::env(SYNTH_CELLS)
}

# DESIGN
set parameters {}
if {[info exists ::env(SIG_BITS)] && $::env(SIG_BITS) ne ""} {
    lappend parameters -parameter SIG_BITS=$::env(SIG_BITS)
}
read_rtl -top frome_sf {*}$parameters {*}$sources

# Registers keep their names and polarity, and constant or equal ones stay, so that the
# register-by-register checks against the RTL pair every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The nets that a metal-only change hooks onto stay whole, one file of name patterns.
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
    set channel [open $::env(SYNTH_KEEP_NETS)]
    set patterns [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    set_dont_touch [get_nets -quiet $patterns]
}

# For the count by unit only, each unit keeps its border and is built where it stands, and
# the netlist names every cell by its path. The flat build is the one that goes to layout.
set units 0
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
    set units 1
    set out $out/units
    set modules {}
    foreach source $sources {
        set module [file rootname [file tail $source]]
        if {$module ni {sf_pkg sf_sync sf_clock_gate sf_sram frome_sf}} { lappend modules $module }
    }
    set_keep_hierarchy -in_place {*}$modules
}

set_thread_count $threads

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
if {$units} {
    synthesize
} else {
    file delete -force $out/synth_stages
    set goal {}
    if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} { set goal [list -goal $::env(SYNTH_GOAL)] }
    synthesize -stages $out/synth_stages {*}$goal
}

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

if {$units} {
    write_netlist -flat -paths $out/synth.v
} else {
    write_netlist $out/synth.v
}
