# laypnr's options beyond OpenROAD's own commands, which the layout scripts take from these procs.
# With OpenROAD itself each proc would return nothing.

# Skew bound of clock_tree_synthesis, in ps, which laypnr's tree builder otherwise spends on timing
proc tree_skew_options {skew} {
    return [list -max_skew $skew]
}

# repair_timing -hold pads only the ends that miss the margin
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# detailed_route stops with its violations after this many seconds
proc route_time_options {seconds} {
    return [list -droute_time_limit $seconds]
}
