source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slvt_lef] $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set options {{Nets/Power false} {Nets/Ground false} {{Misc/Scale bar} true}}

# ROUTED LAYOUT
# Signal wires and fill hide everything else once routed, so only the clock's wires are drawn.
if {[info exists ::env(PICTURE_CLOCK_ONLY)] && $::env(PICTURE_CLOCK_ONLY)} {
    lappend options {Nets/Signal false} {{Instances/Physical/Fill cell} false}
}
# SPARE GROUPS
# Spare cells are too small to find at this scale, so scripts/mark_spares.py draws a box around
# each group afterwards. For that the picture shows the die alone, at PICTURE_RESOLUTION um per
# pixel.
# Otherwise it is 1,200 pixels wide, below which cells vanish from the picture of this die.
set area [list -width 1200]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area [list -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                              [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
                  -resolution $::env(PICTURE_RESOLUTION)]
}

save_image {*}$area {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
