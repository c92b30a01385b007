set channel [open [lindex $argv 0] r]
set units {}
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
    if {$cell in {module input output inout wire assign}} continue
    if {[regexp {^g_bank\[\d+\]\.} $name]} {
        set unit bank
    } elseif {[regexp {^u_conflict\.g_signature\[\d+\]\.u_signature\.} $name]} {
        set unit signature
    } elseif {[regexp {^([A-Za-z0-9_]+)\.} $name -> first]} {
        set unit $first
    } else {
        # Cells without a path, such as buffers added by synthesis or layout
        set unit top
    }
    dict incr units $unit
    if {[string match DFF* $cell] || [string match SDF* $cell]} { dict incr registers $unit }
    if {[string match ICG* $cell]} { dict incr gates $unit }
}
close $channel

set total 0
puts [format "%-18s %8s %10s %6s" unit cells registers gates]
foreach unit [lsort [dict keys $units]] {
    set count [dict get $units $unit]
    incr total $count
    set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
    set icgs [expr {[info exists gates] && [dict exists $gates $unit] ? [dict get $gates $unit] : 0}]
    puts [format "%-18s %8d %10d %6d" $unit $count $flops $icgs]
}
puts [format "%-18s %8d" total $total]
