source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slvt_lef] $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells vanish from the picture below about 1,200 pixels across this die.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} $::env(PICTURE_PNG)
puts "wrote $::env(PICTURE_PNG)"
