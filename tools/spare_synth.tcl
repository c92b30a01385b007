set out $::env(SPARE_OUT)
set threads $::env(THREADS)
set libraries $::env(SYNTH_LIBS)
set sources $::env(SPARE_FILES)

# LIBRARIES
foreach library $libraries {
    read_liberty $library
}

# Every cell is barred but the spare types.
set_dont_use *
unset_dont_use $::env(SPARE_CELLS)

# DESIGN
set parameters {}
foreach parameter $::env(SPARE_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(SPARE_TOP) {*}$parameters {*}$sources
set_design_rules -same_polarity
set_thread_count $threads

# BUILD
# No clock is read, so the block is built for the least area, unless SPARE_PERIOD asks for a
# depth: then it is built to that period, as a metal change inside the conflict loop needs.
if {[info exists ::env(SPARE_PERIOD)] && $::env(SPARE_PERIOD) ne ""} {
    synthesize -goal speed -effort max -period $::env(SPARE_PERIOD)
} else {
    synthesize -goal area -effort max
}

# REPORTS
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v
