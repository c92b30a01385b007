source flow/settings.tcl
load_stage $build_dir/2_floorplan.odb

# TAPS AND END CAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { incr taps }
}
puts "Taps and end caps: $taps of $tap_master, every $tap_distance um in a row"

write_stage 3_taps
