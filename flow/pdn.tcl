source flow/settings.tcl
load_stage $build_dir/3_taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 to M7, and the cluster's straps on M8 and M9, whose
# pins are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer width pitch offset} $core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays between M6 and M7 and between M8 and M9 stand too close for the
# kit's cut spacing, so their cut pitch is set.
foreach {lower upper pitch} $via_cut_pitch {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $pitch
}

# SRAM GRID
# The SRAMs' supply pins run along M4 across each macro, so M5 straps over them take the pins
# up to the M6 straps.
lassign $sram_strap layer width pitch offset
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers [list M4 $layer]
add_pdn_connect -grid sram -layers [list $layer M6]

pdngen

write_stage 3_pdn 1
