set build [expr {[info exists ::env(SRF_ENGINE_BUILD)] ? $::env(SRF_ENGINE_BUILD) : "build/srf_engine"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set tile_lef [expr {[info exists ::env(SRF_ENGINE_TILE_LEF)] ? $::env(SRF_ENGINE_TILE_LEF) : "build/force_tile/force_tile.lef"}]
set tile_lib [expr {[info exists ::env(SRF_ENGINE_TILE_LIB)] ? $::env(SRF_ENGINE_TILE_LIB) : "$build/force_tile_placeholder.lib"}]
set sdc_file constraints/srf_engine.func.sdc

# libraries, slow corner
set lef_files [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $tile_lef]
set lib_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend lib_files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend lib_files $platform/lib/NLDM/fakeram_256x128.lib $tile_lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

proc read_design {stage} {
    global lef_files lib_files build sdc_file platform
    source $platform/liberty_suppressions.tcl
    foreach file $lef_files { read_lef $file }
    foreach file $lib_files { read_liberty $file }
    if {$stage eq "synth"} {
        read_verilog $build/1_synth.v
        link_design srf_engine
    } else {
        read_db $build/$stage.odb
    }
    read_sdc $sdc_file
    source $platform/setRC.tcl
    if {$stage ne "synth"} { set_routing_layers -signal $::min_signal_layer-$::max_signal_layer }
}

# routing: the top's signals on M2 to M7, and only M6 and M7 over the tiles, whose obstructions cover M1 to M5
set min_signal_layer M2
set max_signal_layer M7

# bounded setup repair at placement, after the tree and in the ECO
set setup_repair_passes 4
set setup_repair_iterations 20

# longest unbuffered signal wire, in um (on M2, 100 um is 4.6 kOhm and 18 fF)
set max_wire_length 100.0
# Slew and capacitance margins of the design repair at global route, in percent. The first routed top met the
# 320 ps slew limit at the global route's estimate, and sign-off then found 46 pins over at SS and 53 at FF, up to
# 355 ps, in the walk's box compare and the result capture.
set repair_slew_margin 20
set repair_cap_margin 20

# floorplan figures
set tile_master force_tile
set sram_master fakeram_256x128
set top_region_pitches 2
set column_channel 4.0
set middle_channel 10.0
set keepout_size 30.0
set keepout_gap 40.0
set margin_east 9.0
set margin_north_south 2.5
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set track_pitch 0.048
set track_offset 0.012

# outline: the area that 60% tile utilization gives, and a rectangle about four times as wide as tall
set die_area_limit 231000.0
set die_aspect_range {3.6 4.4}

# the keep-out gap is centred on the die, so the columns west of it are fewer than those east of it by the
# top region's width in tile pitches
proc tile_columns {} {
    global tile_master top_region_pitches
    set tiles 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tile_master} { incr tiles }
    }
    set columns [expr {$tiles / 2}]
    if {$tiles % 2 || ($columns + $top_region_pitches) % 2 || $columns <= $top_region_pitches} {
        error "$tiles tiles do not make two rows around a centred gap"
    }
    set east [expr {($columns + $top_region_pitches) / 2}]
    return [list [expr {$columns - $east}] $east]
}

# pins, all on the west edge
set pin_layer M4

# top region, west to east: fabric logic, node SRAMs, walk, particle SRAMs, leaf expander, particle SRAMs, feed
# the logic columns share the width that the three SRAM columns leave, in these proportions
set logic_shares {fabric 40 walk 36 expander 24 feed 33}
set node_srams {u_node_sram_low/* u_node_sram_high/*}
set particle_srams {u_particle_sram_0/* u_particle_sram_1/* u_particle_sram_2/* u_particle_sram_3/*}
set sram_halo 2.0
set tile_halo 1.0

# tapcells
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 8.0
set m9_width 1.6
set m9_pitch 8.0
set bump_pitch 50.0
set bump_size 16.0

# placement
set region_utilization_limit 0.60
set scan_hop_limit 20
