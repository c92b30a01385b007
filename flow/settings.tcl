# DESIGN AND FILES
set design frome_sf
set build_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/frome_sf"}]
set netlist [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : "constraints/func_900.sdc"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7

# LIBRARIES
# Slow corner only: SS, 0.63 V, 100 C. LVT is the base flavour. With slvt_repair set, SLVT is
# read in every stage, so that setup repair may swap combinational cells of late paths to it;
# flops, clock gates and latches stay LVT (slvt_dont_use). Without it, SLVT is read only where
# the netlist already holds SLVT cells.
set slvt_repair 1
set slvt_dont_use {*DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]
set lib_dir $platform_dir/lib/NLDM
set lvt_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set slvt_libs [list \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib]
set macro_libs [list $lib_dir/fakeram_256x128.lib]
set macro_master fakeram_256x128
# The RVT buffer library is read from the clock tree on, for its hold cells alone.
set hold_libs [list $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]

# Repair keeps to the cells that synthesis may use, but may resize scan flops and clock gates.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQN* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
if {$slvt_repair} { lappend dont_use_cells {*}$slvt_dont_use }

# ROUTING LAYERS
# M1 holds the cell pins and rails, so signals start on M2. M8 and M9 carry supply only.
set signal_layers M2-M7
set top_signal_layer M7
set top_supply_layer M9

# FLOORPLAN
# The outline, set here alone. The floorplan log derives the outline that the netlist needs
# for the target utilization, so this pair is updated from it at RTL freeze.
set core_width 230.7
set core_height 153.8
set site_name asap7sc7p5t
set core_margin 2.16                ;# die to core, a multiple of rows, sites and M4 tracks
set target_utilization 52.0         ;# cells with scan and macros over the core, percent
set target_aspect 1.5               ;# width over height
set placed_utilization_max 62.0     ;# after taps and repair
set macro_halo 2.0                  ;# row keep-out around each SRAM
set short_row_limit 14.0            ;# row pieces under this beside a macro get no tap
set macro_grid 2.16                 ;# SRAM y step that keeps rows and M4 pins on grid
set sram_spacing 0.072              ;# wide-metal M4 spacing, kept between back-to-back SRAMs
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_reference tests/floorplan/release_1_2.txt
set eco_instances 200
set eco_max_density 20              ;# percent of the ECO region that placement may fill

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25                 ;# within the 30 um tap rule of the kit

# POWER GRID
# layer width pitch offset, for the core grid; each strap pair is VDD then VSS
set rail_width 0.018
set rail_pitch 0.54
set core_straps {
    M5 0.12 5.4 0.30
    M6 0.288 5.4 0.513
    M7 0.544 10.8 1.0
    M8 1.6 21.6 2.0
    M9 1.6 21.6 2.0
}
set sram_strap {M5 0.12 2.7 0.6}
set via_cut_pitch {M6 M7 0.078 M8 M9 0.114}

# PLACEMENT
set place_density 0.60
set report_path_count 5

# SPARES
# Spare groups for metal-only steppings, placed in the gaps of the detailed placement (with
# LAYOUT_SPARES=1) so that no cell moves for them. Each region is the box
# of its placed cells with the outer spare_trim percent cut off on every side, divided into
# columns by rows, with a group at the middle of each part. Regions are taken in this order, and
# a grid point within spare_spacing of an earlier region's group is dropped, so the band's own
# grid only fills what the regions leave. A region marked band is held below the SRAM row.
#   name     cells                                        columns rows  where
set spare_regions {
    merge    {net:u_conflict.update_abort* net:u_conflict.update_sig_mask* net:u_conflict.update_cause_first*}  3 3  any
    threads  {u_conflict.thread_* u_conflict.tx_* u_conflict.wire_* u_conflict.queue_snoop_aborted*}  2 2  any
    csr      {u_csr.*}                                    1 3   any
    banks    {g_bank*.u_bank.result_*}                    8 1   band
    conflict {u_conflict.*}                               5 3   band
    frontend {u_frontend.*}                               3 2   band
    band     {}                                           8 2   band
}
set spare_trim 5                    ;# percent
set spare_spacing 10.0              ;# um
set spare_reach 20.0                ;# um, kept under the ECO's far-load distance
set spare_flavour _ASAP7_75t_L
set spare_tie TIELOx1
# Cells of a group, by region, with a count for each. The groups over the cells of the update
# merge's kept nets (net:) carry what the signature-off change takes: built alone to a period of
# 200 ps it needs 65 INVx1, 28 INVx2, 39 OAI21x1, 16 AOI21x1, 11 NOR2x1, 10 NAND2x1, 9 OAI22x1,
# 6 AOI22x1 and a few others, and these nine groups hold twice as many within reach of those
# cells. The others keep to one of each common cell, so that the spares fit the ECO layout's band.
set spare_groups {
    default  {NAND2x1 1 NAND2x2 1 NOR2x1 1 NOR2x2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x2 1
              INVx1 1 INVx2 1 BUFx2 1 SDFHx1 1}
    merge    {NAND2x1 3 NAND2x2 1 NOR2x1 3 NOR2x2 1 AOI21x1 4 OAI21x1 9 AOI22x1 2 OAI22x1 2
              AO22x1 1 XOR2x2 1 INVx1 15 INVx2 7 BUFx2 1 BUFx4 1 SDFHx1 1}
    csr      {NAND2x1 1 NAND2x2 1 NOR2x1 1 NOR2x2 1 AOI21x1 1 OAI21x1 1 AO22x1 1 XOR2x2 1
              INVx1 1 INVx2 1 BUFx2 1 SDFHx1 2}
}

# SHARED STEPS
# Options of the place-and-route tool beyond OpenROAD's own commands
source tools/layout_options.tcl

set setup_margin 25                 ;# ps of setup slack that repair aims to keep, in every stage

proc read_libraries {netlist_file} {
    global tech_lef cell_lefs slvt_lef macro_lefs lvt_libs slvt_libs macro_libs
    set uses_slvt [netlist_uses_slvt $netlist_file]
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    if {$uses_slvt} { read_lef $slvt_lef }
    foreach lef $macro_lefs { read_lef $lef }
    set libs $lvt_libs
    if {$uses_slvt} { lappend libs {*}$slvt_libs }
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    puts "Libraries: SS LVT[expr {$uses_slvt ? { and SLVT} : {}}], $macro_libs"
}

proc netlist_uses_slvt {netlist_file} {
    if {$::slvt_repair} { return 1 }
    set channel [open $netlist_file]
    set text [read $channel]
    close $channel
    return [regexp {_ASAP7_75t_SL\M} $text]
}

proc set_layer_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform's clock wire value is far above M5's, where the tree runs.
    set_wire_rc -clock -layer M5
    # M8 and M9 have no resistance in the platform, which stops drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc load_stage {database} {
    global netlist sdc_file signal_layers dont_use_cells sdc_messages
    read_libraries $netlist
    read_db $database
    sta::with_output_to_variable sdc_messages { read_sdc $sdc_file }
    puts -nonewline $sdc_messages
    set_layer_parasitics
    set_routing_layers -signal $signal_layers
    set_dont_use $dont_use_cells
    keep_hook_nets
}

# With the spares (LAYOUT_SPARES=1), the nets that synthesis kept for the metal change stay whole
# through repair, which would otherwise buffer or rename some of them.
proc keep_hook_nets {} {
    if {!([info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) eq "1")} return
    set channel [open metal/hooks.txt]
    set patterns [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    set nets [get_nets -quiet $patterns]
    set_dont_touch $nets
    puts "Kept nets: [llength $nets] held whole"
}

# A patch on the routed layout rewires the kept nets' loads, which dont_touch bars.
proc release_hook_nets {} {
    set channel [open metal/hooks.txt]
    set patterns [lsearch -all -inline -not [split [read $channel] "\n"] {}]
    close $channel
    foreach net [[ord::get_db_block] getNets] {
        set name [string map {\\ {}} [$net getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { $net setDoNotTouch 0 }
        }
    }
}

# Hold cells by the name that hold repair gives them, wherever a repair puts them in.
proc hold_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr count }
    }
    return $count
}

proc report_hold_cells {step before} {
    set count [hold_cell_count]
    puts "Hold cells: $step +[expr {$count - $before}], $count in the design"
}

proc write_stage {name {with_def 0}} {
    global build_dir
    write_db $build_dir/$name.odb
    if {$with_def} { write_def $build_dir/$name.def }
}

# The placement stage stops on any of these, so that no later stage starts from them.
proc check_constraints {} {
    global sdc_messages
    set unmatched [regexp -all -line {STA-03[0-9][0-9]\].* not found} $sdc_messages]
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    puts -nonewline $report
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> unconstrained
    puts "Constraint check: $unmatched unmatched objects, $unconstrained unconstrained endpoints"
    return [expr {$unmatched + $unconstrained}]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "Illegal macro: $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Illegal macro: $name lies outside the core"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "Illegal macro: $name is off the manufacturing grid"
            incr faults
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                puts "Illegal macro: $name overlaps $other_name"
                incr faults
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "Macro check: [llength $boxes] macros, $faults faults"
    return $faults
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    set faults $open
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            puts "Supply check: $net: $message"
            incr faults
        }
    }
    puts "Supply check: $open unconnected supply pins"
    return $faults
}

# SCAN CHAINS
# Chains 0 to 6 share the clk flops, chain 7 takes the ring_clk flops.
set scan_core_chains 7
set scan_ring_chain 7
set scan_curve_order 9              ;# Hilbert grid of 2^9 steps over the die, about 0.46 um
set scan_sync_first {_sync\.stage\\?\[0\\?\]}

# Scan stages load the functional SDC and then free scan_en, so that the shift paths between flops
# are timed and get hold repair like any other path.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# CORNERS
# From the clock tree on, stages time SS and FF together, so that hold is repaired at the
# fast corner. The SRAM has one typical view, which serves both.
set corners {ss ff}
set ff_lvt_libs [lmap lib $lvt_libs {string map {_SS_ _FF_} $lib}]
set ff_slvt_libs [lmap lib $slvt_libs {string map {_SS_ _FF_} $lib}]
set extraction_rules $platform_dir/rcx_patterns.rules

proc read_corner_libraries {netlist_file} {
    global tech_lef cell_lefs slvt_lef macro_lefs lvt_libs slvt_libs ff_lvt_libs ff_slvt_libs hold_libs macro_libs corners
    set uses_slvt [netlist_uses_slvt $netlist_file]
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    if {$uses_slvt} { read_lef $slvt_lef }
    foreach lef $macro_lefs { read_lef $lef }
    set ss [concat $lvt_libs $hold_libs]
    set ff [concat $ff_lvt_libs [lmap lib $hold_libs {string map {_SS_ _FF_} $lib}]]
    if {$uses_slvt} {
        lappend ss {*}$slvt_libs
        lappend ff {*}$ff_slvt_libs
    }
    foreach lib [concat $ss $macro_libs] { read_liberty -corner ss $lib }
    foreach lib [concat $ff $macro_libs] { read_liberty -corner ff $lib }
    puts "Libraries: SS and FF LVT[expr {$uses_slvt ? { and SLVT} : {}}], $macro_libs at both"
}

# Extracted wires reach the timer through a SPEF file, which stays beside the stage's database.
proc extract_wires {spef} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
}

# Port budgets follow the tree once it is built, so the SDC is read with the flag set.
proc read_clocked_constraints {} {
    global sdc_file sdc_messages
    set ::clock_tree_built 1
    sta::with_output_to_variable sdc_messages { read_sdc $sdc_file }
    puts -nonewline $sdc_messages
    set_propagated_clock [all_clocks]
    free_scan_enable
}

proc load_clocked_stage {database} {
    global netlist signal_layers dont_use_cells
    read_corner_libraries $netlist
    read_db $database
    read_clocked_constraints
    set_layer_parasitics
    set_routing_layers -signal $signal_layers
    set_dont_use $dont_use_cells
    keep_hook_nets
}

proc report_corner_slack {} {
    global corners
    foreach corner $corners {
        puts [format "Slack at %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
            [string toupper $corner] \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}

# CLOCK TREE
# LVT buffers only, also where the netlist brings SLVT libraries. The tree builder spends skew
# on timing unless bounded, and the bound sits below the 80 ps target to leave room for routing.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 52                 ;# ps
# With SLVT read, the tree builder filled its leaves up to 52 sinks (430 leaves in place of 560,
# and 35 ps more insertion), so the leaves' fanout is bounded as it was with LVT alone.
set cts_cluster_size 20
set sram_clock_buffer BUFx4_ASAP7_75t_L
set spine_buffer BUFx12_ASAP7_75t_L
set trunk_inset 1.0                 ;# um, spine buffers below the core's top edge
# Clock nets above the leaves, the trunk over the SRAM row among them, run on M6 and M7,
# whose resistance is about 60% of M5's.
set clock_layers M6-M7
set root_delay_cell BUFx4_ASAP7_75t_L
set root_delay_two_stages 45        ;# ps of delay wanted from which the chain has two stages
set root_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The tree stage's estimate of the window's centre that the chain aims at: the middle of the
# 270 to 350 ps window plus the 17 to 26 ps that the routed, extracted tree came out earlier than
# this estimate in six layouts.
set root_delay_centre 331           ;# ps
set root_delay_inset 3.0            ;# um, from the clock pin into the core
set skew_target 80                  ;# ps, at SS
set insertion_target 350            ;# ps, at SS, the L2's insertion on the same tap
set insertion_floor 270             ;# ps, at SS, the L2's insertion less the skew target
# The spare base (LAYOUT_SPARES=1) repairs hold to 7 ps, since sign-off read 4.2 ps less hold
# than this stage on release 2.0, whose 10 ps are kept for its layouts.
set hold_margin [expr {[info exists ::env(LAYOUT_SPARES)] && $::env(LAYOUT_SPARES) eq "1" ? 7 : 10}]  ;# ps, over the SDC's hold uncertainty
set port_hold_setup_room 150        ;# ps of setup slack for a port's shared hold delay

# Hold repair may also take the library's hold buffers. In RVT they give the most delay per
# area of any buffer, about twice a BUFx2's at FF (HB4xp67 42 ps, BUFx2 14 ps, same footprint
# as BUFx4), and leak less. The platform bars every fractional drive (*xp*) cell and we bar
# RVT, so the HB cells are freed for hold repair alone. Ends that meet the margin get nothing
# more.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {step} {
    global hold_cells hold_margin
    set before [hold_cell_count]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
    set_dont_use $hold_cells
    report_hold_cells "$step, hold repair" $before
}

# Spread of the late rising clock arrival over every register and SRAM clock pin, by clock.
proc report_clock_spread {} {
    global macro_master skew_target insertion_target
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set pin_name CLK
        } elseif {$master eq $macro_master} {
            set pin_name clk
        } else {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_property $clocks name]
        dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] [string equal $master $macro_master]]
    }
    dict for {clock entries} $arrivals {
        set values {}
        set srams {}
        foreach entry $entries {
            lassign $entry arrival is_sram
            lappend values $arrival
            if {$is_sram} { lappend srams $arrival }
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "Clock %s: %d pins, late arrival at SS %.1f to %.1f ps (mean %.1f), spread %.1f ps\
 (target %d), insertion %.1f ps (target %d)" $clock [llength $values] $low $high $mean \
            [expr {$high - $low}] $skew_target $high $insertion_target]
        if {[llength $srams]} {
            puts [format "Clock %s: SRAM clock pins %s ps" $clock [join [lmap value $srams {format %.1f $value}] " "]]
        }
    }
}

# ROUTE
# Share of each layer's capacity that global route holds back for the router. M2 and M4 get
# less, because the nets along the SRAM row and out of the channel mouths run on them.
set layer_adjustments {M2 0.05 M3 0.20 M4 0.05 M5 0.20 M6 0.10 M7 0.20}
set route_threads 8                 ;# pinned, since the router repeats a run only at a fixed count
set route_time_limit 2700           ;# s; a route still open by then stops with its violations

# FINAL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
# The gaps beside the RVT taps take RVT fillers alone, and those beside SLVT cells SLVT
# fillers (DPL-0050 without them).
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
set eco_far_load 35                 ;# um, from a base driver to the patch loads it gets a buffer for
set eco_far_buffer BUFx4_ASAP7_75t_L
set eco_fill_reach 1.5              ;# um around such a driver that fill gives way
set eco_flops_per_leaf 2            ;# new flops on one clock leaf at most

# METAL ECO
# A metal-only change maps each new cell to a free spare of its own cell, and each new flop to a
# spare flop on a free-running leaf of this clock.
set spare_pattern spare_*
set metal_clock clk
set metal_refine_passes 4             ;# passes that move mapped cells to nearer free spares
set metal_move_gain 5.0               ;# um by which a late cell's way must shorten for it to move
set metal_long_net 15.0               ;# um of a new net's box from which its driver is made stronger
set metal_buffered_net 25.0           ;# um from which a spare buffer drives it, where no x2 twin is free
set metal_strong_slack 100.0          ;# ps of slack above which a net keeps its x1 driver
set metal_strong_reach 5.0            ;# um from the driver to the x2 spare or buffer that takes its place
set metal_net_buffers {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
