source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slvt_lef] $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells vanish from the picture below about 1,200 pixels across this die.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set options {{Nets/Power false} {Nets/Ground false} {{Misc/Scale bar} true}}

# ROUTED LAYOUT
# Signal wires and fill hide everything else once routed, so only the clock's wires are drawn.
if {[info exists ::env(PICTURE_CLOCK_ONLY)] && $::env(PICTURE_CLOCK_ONLY)} {
    lappend options {Nets/Signal false} {{Instances/Physical/Fill cell} false}
}
# SPARE GROUPS
# Spare cells are too small to find at this scale, so they are highlighted.
if {[info exists ::env(PICTURE_SPARES)] && $::env(PICTURE_SPARES)} {
    select -type Inst -name spare_* -highlight 0
    puts "Spare cells marked: [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_*]]"
}

save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
