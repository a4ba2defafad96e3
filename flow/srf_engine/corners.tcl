source flow/srf_engine/settings.tcl

proc environment {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# tile views at both corners, the placeholder at both until the tile has its own
set tile_libs [dict create ss $tile_lib ff [environment SRF_ENGINE_TILE_LIB_FAST $tile_lib]]

# libraries, slow and fast corner
set corner_libs {}
foreach {corner tag} {ss SS ff FF} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]
        }
        lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
    }
    lappend files $platform/lib/NLDM/fakeram_256x128.lib [dict get $tile_libs $corner]
    dict set corner_libs $corner $files
}

# The SDC measures its port budgets from the built tree once clock_tree_built is set, so every stage after the
# tree sets it before reading the constraints.
proc read_corners {stage {tree_built 1}} {
    global corner_libs build sdc_file platform min_signal_layer max_signal_layer min_clock_layer
    source $platform/liberty_suppressions.tcl
    define_corners {*}[dict keys $corner_libs]
    dict for {corner files} $corner_libs {
        foreach file $files { read_liberty -corner $corner $file }
    }
    read_db $build/$stage.odb
    set ::clock_tree_built $tree_built
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}

proc report_corners {title} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    foreach corner {ss ff} {
        puts [format "%s: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $title $corner \
            [expr {[sta::worst_slack_scene $corner max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
    }
}

# clock tree
set min_clock_layer M4
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_inverter INVx11_ASAP7_75t_L
set clock_delay_inverter INVx3_ASAP7_75t_L
set clock_hop 50.0
set balance_tolerance 10.0
# Slowest edge allowed at the slow corner on any pin of the clock network, in ps. Sign-off holds register clock
# pins to 60 ps at the typical corner, where an ASAP7 inverter's edge is about 0.65 times its slow-corner edge on
# the same load, so 80 ps at SS leaves about 8 ps.
set clock_slew_limit 80.0

# The tile's clock insertion at its registers, in ps, is what the top balances against. Its view gives it as the
# clock pin's min and max clock tree path, and the midpoint of the rising pair is taken. The placeholder view has
# no registers, so it counts as zero.
proc clock_insertion {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![string match *_clock_tree_path* $text]} { return 0.0 }
    set figures {}
    foreach side {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $side]
        if {![regexp $pattern $text -> figure]} { error "clock_insertion: no rising $side clock tree path in $file" }
        lappend figures $figure
    }
    return [expr {([lindex $figures 0] + [lindex $figures 1]) / 2}]
}
set tile_insertion {}
dict for {corner file} $tile_libs { dict set tile_insertion $corner [clock_insertion $file] }

# timing repair
set hold_margin 10

# routing
set layer_adjustment 0.25
set route_iterations 64

# filler of every threshold flavour, because each fills the implant of its own neighbours
set fill_cells {}
foreach vt {L R SL} { lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }
