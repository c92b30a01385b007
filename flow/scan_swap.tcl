# SCAN TWINS
# Every DFFHQNx<n> becomes SDFHx<n> of the same flavour, which also has QN only, so the data
# polarity is kept. odb refuses swapMaster between masters with different pins, so each flop
# is built anew under its own name and takes over the old one's nets. SE and SI both go to
# scan_en until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDF)} $master_name] && ![string match SDF* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for $master_name" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename ${name}__unscanned
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $kept]} {
    error "flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}

set gates 0
set gates_on_scan 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} { incr gates_on_scan }
}
puts "Scan swap: $swapped flops to SDFH, SE and SI on scan_en; $gates_on_scan of $gates clock gates with SE on scan_en"
