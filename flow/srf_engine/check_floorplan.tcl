source flow/srf_engine/settings.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$build/3_place.odb"}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/3_place_check.txt"}]
if {![file exists $database]} { error "check_floorplan: no $database" }
source $platform/liberty_suppressions.tcl
foreach file $lib_files { read_liberty $file }
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
set failures 0

proc judge {item ok detail} {
    upvar lines lines failures failures
    lappend lines "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
    if {!$ok} { incr failures }
}
proc um {value} { return [format %.3f [ord::dbu_to_microns $value]] }
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} { error "check_floorplan: no layer $name" }
    return [$layer getRoutingLevel]
}

# flow settings
judge "signal layers" [expr {[level $max_signal_layer] <= [level M7] && [level $min_signal_layer] >= [level M1]}] \
    "$min_signal_layer to $max_signal_layer, at most M7"
judge "pin layer" [expr {$pin_layer eq "M4"}] "$pin_layer"

# outline
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
judge "die area" [expr {$die_area <= $die_area_limit}] \
    [format "%.3f x %.3f um, %.0f um2, at most %.0f um2" $die_width $die_height $die_area $die_area_limit]
judge "die aspect" [expr {$aspect >= [lindex $die_aspect_range 0] && $aspect <= [lindex $die_aspect_range 1]}] \
    [format "width %.3f of the height, %.1f to %.1f" $aspect {*}$die_aspect_range]

# macros
set tiles {}
set srams {}
set unfixed {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $tile_master} { lappend tiles $inst }
    if {$name eq $sram_master} { lappend srams $inst }
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend unfixed [$inst getName] }
}
judge "macros fixed" [expr {[llength $unfixed] == 0 && [llength $tiles] >= 12 && [llength $srams] == 6}] \
    "[llength $tiles] tiles and [llength $srams] SRAMs, [llength $unfixed] not fixed [lrange $unfixed 0 3]"

# tile rows: mirrored north row, equal column positions, channels
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {south {} north {}}
foreach tile $tiles {
    set box [$tile getBBox]
    dict lappend rows [expr {[$box yMin] > $middle ? "north" : "south"}] [list [$box xMin] $tile]
}
set wrong_orient {}
foreach {row orient} {south R0 north MX} {
    dict set rows $row [lmap item [lsort -integer -index 0 [dict get $rows $row]] {lindex $item 1}]
    foreach tile [dict get $rows $row] {
        if {[$tile getOrient] ne $orient} { lappend wrong_orient "[$tile getName] [$tile getOrient]" }
    }
}
judge "tile orientation" [expr {[llength $wrong_orient] == 0}] "south R0, north MX, [llength $wrong_orient] otherwise [lrange $wrong_orient 0 3]"
set south_x [lmap tile [dict get $rows south] {[$tile getBBox] xMin}]
set north_x [lmap tile [dict get $rows north] {[$tile getBBox] xMin}]
judge "tile columns" [expr {$south_x eq $north_x}] "south at [lmap x $south_x {um $x}], north at [lmap x $north_x {um $x}]"

set keepout [list [expr {([$die xMin] + [$die xMax]) / 2 - round($keepout_size * $dbu / 2)}] [$die yMin] \
    [expr {([$die xMin] + [$die xMax]) / 2 + round($keepout_size * $dbu / 2)}] [expr {[$die yMin] + round($keepout_size * $dbu)}]]
set wide {}
set gaps {}
foreach row {south north} {
    set previous ""
    foreach tile [dict get $rows $row] {
        set box [$tile getBBox]
        if {$previous ne ""} {
            set gap [expr {[$box xMin] - $previous}]
            if {$previous <= [lindex $keepout 0] && [$box xMin] >= [lindex $keepout 2]} {
                lappend gaps "$row [um $gap]"
            } elseif {$gap > 10 * $dbu} {
                lappend wide "$row [um $gap] at [um $previous]"
            }
        }
        set previous [$box xMax]
    }
}
set south_top [tcl::mathfunc::max {*}[lmap tile [dict get $rows south] {[$tile getBBox] yMax}]]
set north_bottom [tcl::mathfunc::min {*}[lmap tile [dict get $rows north] {[$tile getBBox] yMin}]]
if {$north_bottom - $south_top > 10 * $dbu} { lappend wide "middle [um [expr {$north_bottom - $south_top}]]" }
judge "channels" [expr {[llength $wide] == 0}] "middle [um [expr {$north_bottom - $south_top}]] um, [llength $wide] over 10 um [lrange $wide 0 3]"
judge "keep-out gap" [expr {[llength $gaps] == 2}] "rows break around the keep-out: $gaps"

# tile pins on the top's tracks
proc on_track {value} {
    global track_pitch track_offset dbu
    set pitch [expr {round($track_pitch * $dbu)}]
    expr {($value - round($track_offset * $dbu)) % $pitch == 0}
}
set off_track {}
foreach tile $tiles {
    foreach {pin axis} {{src_in[0]} y {src_out[0]} y core_clk x} {
        set box [[$tile findITerm $pin] getBBox]
        set centre [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {![on_track $centre]} { lappend off_track "[$tile getName]/$pin" }
    }
}
foreach sram $srams {
    set box [[$sram findITerm {rd_out[0]}] getBBox]
    if {![on_track [expr {([$box yMin] + [$box yMax]) / 2}]]} { lappend off_track "[$sram getName]/rd_out\[0\]" }
}
judge "macros on track" [expr {[llength $off_track] == 0}] "[llength $off_track] pins off the M4 and M5 tracks [lrange $off_track 0 3]"

# SRAMs: pin edge towards the logic that uses them, control pins towards the middle, none east of the row feed
proc centroid_x {insts} {
    set sum 0
    foreach inst $insts { set sum [expr {$sum + ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] }
    return [expr {$sum / max(1, [llength $insts])}]
}
set feed_cells {}
foreach inst [$block getInsts] {
    if {[string match u_row_feed/* [$inst getName]]} { lappend feed_cells $inst }
}
set feed_x [centroid_x $feed_cells]
set facing {}
foreach sram $srams {
    set box [$sram getBBox]
    set users {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        # the kit's LEF declares clk a signal pin, and its net reaches every register of the domain
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        # Write data come from the decoder in the fabric column for every SRAM, and their nets also reach the
        # other SRAMs' buffers, so they show no side. On the placement of 2bfebee they pulled the mean of
        # u_particle_sram_1's users 4 um west of its pin edge, while its readers stood east of it.
        if {[string match {wd_in*} [[$iterm getMTerm] getName]]} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] ne $sram && ![[[$other getInst] getMaster] isBlock]} { lappend users [$other getInst] }
        }
    }
    set pins_east [expr {[$sram getOrient] in {MY R180}}]
    set users_x [centroid_x $users]
    set clock_box [[$sram findITerm clk] getBBox]
    set towards_middle [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2 - $middle) < abs(([$box yMin] + [$box yMax]) / 2 - $middle)}]
    set faces [expr {$pins_east ? $users_x > [$box xMax] : $users_x < [$box xMin]}]
    if {!$faces || !$towards_middle || [$box xMax] > $feed_x} {
        lappend facing "[$sram getName] [$sram getOrient] users at [um $users_x]"
    }
}
judge "SRAM orientation" [expr {[llength $facing] == 0}] \
    "pins towards their logic and control pins towards the middle, west of the row feed at [um $feed_x], [llength $facing] otherwise [lrange $facing 0 2]"

# keep-out: a placement blockage, routing obstructions on M1 to M5, no cells and no shapes below M6
set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [lindex [box_of [$blockage getBBox]] 0] <= [lindex $keepout 0] \
        && [lindex [box_of [$blockage getBBox]] 2] >= [lindex $keepout 2] && [lindex [box_of [$blockage getBBox]] 3] >= [lindex $keepout 3]} {
        set blocked 1
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[lindex [box_of $box] 0] <= [lindex $keepout 0] && [lindex [box_of $box] 2] >= [lindex $keepout 2] \
        && [lindex [box_of $box] 3] >= [lindex $keepout 3]} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
}
set low_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                set layer [$via getBottomLayer]
            } else {
                set layer [$sbox getTechLayer]
            }
            if {[$layer getRoutingLevel] <= [level M5] && [overlaps [box_of $sbox] $keepout]} { incr low_shapes }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > [level M5]} continue
            if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} { incr low_shapes }
        }
    }
}
judge "keep-out" [expr {$blocked && [lsort $obstructed] eq {M1 M2 M3 M4 M5} && [llength $inside] == 0 && $low_shapes == 0}] \
    "placement blockage [expr {$blocked ? "present" : "missing"}], obstructions on [lsort $obstructed], [llength $inside] cells [lrange $inside 0 2], $low_shapes shapes below M6"

# pins on the west edge
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne $pin_layer} { lappend misplaced [$bterm getName] }
        }
    }
    if {![llength [$bterm getBPins]]} { lappend misplaced "[$bterm getName] unplaced" }
}
judge "pin side" [expr {$pins > 0 && [llength $misplaced] == 0}] "$pins signal pins, [llength $misplaced] off the west edge or $pin_layer [lrange $misplaced 0 3]"

# routing layers: signals up to M7, supply straps up to M9
set high {}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} { dict set supply_layers [[$sbox getTechLayer] getName] 1 }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [level M7]} { lappend high [$net getName] }
    }
}
judge "routing layers" [expr {[llength $high] == 0 && [dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "[llength [lsort -unique $high]] signal nets above M7, supply on [lsort [dict keys $supply_layers]]"

# placement and utilization of the top region
set unplaced 0
set region_east [tcl::mathfunc::min {*}$south_x]
set core [$block getCoreArea]
set region_area [expr {double($region_east - [$core xMin]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $sram_master} { set region_area [expr {$region_area - $area}] }
    if {![$master isBlock] && [[$inst getBBox] xMax] <= $region_east} { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {$cell_area / $region_area}]
judge "placement" [expr {$unplaced == 0 && ![catch {check_placement}]}] "$unplaced instances not placed, check_placement run"
judge "top region utilization" [expr {$utilization <= $region_utilization_limit}] \
    [format "%.1f%% of the top region free of SRAMs, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $region_utilization_limit}]]

# scan chains, through repair buffers and the tiles
proc scan_next {net} {
    global tile_master
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list $inst QN]
        } elseif {$master eq $tile_master && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
            lappend found [list $inst "scan_out\[$bit\]"]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_next [$output getNet]] }
            }
        }
    }
    return $found
}
proc scan_ports {net} {
    set ports [lmap term [$net getBTerms] {$term getName}]
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} $master]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend ports {*}[scan_ports [$output getNet]] }
        }
    }
    return $ports
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops } elseif {[string match DFF* $master]} { incr plain_flops }
}
set visited {}
for {set chain 0} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set through 0
    set problem ""
    while {$problem eq ""} {
        if {$net eq "NULL"} { set problem "open after $flops flops"; break }
        set next [scan_next $net]
        if {[llength $next] == 0 && "scan_out\[$chain\]" in [scan_ports $net]} break
        if {[llength $next] != 1} { set problem "[llength $next] scan inputs on [$net getName] after $flops flops"; break }
        lassign [lindex $next 0] inst output
        if {[dict exists $visited [list $inst $output]]} { set problem "[$inst getName] $output met twice"; break }
        dict set visited [list $inst $output] $chain
        if {[[$inst getMaster] getName] eq $tile_master} { incr through } else { incr flops }
        set net [[$inst findITerm $output] getNet]
    }
    set tiles_expected [expr {$chain < 8 ? [llength [dict get $rows south]] : 0}]
    if {$problem eq "" && $through != $tiles_expected} { set problem "through $through tiles, expected $tiles_expected" }
    judge "scan chain $chain" [expr {$problem eq ""}] [expr {$problem eq "" ? "$flops flops and $through tiles" : $problem}]
}
set chained [llength [lsearch -all -inline -exact -index 1 [dict keys $visited] QN]]
judge "scan coverage" [expr {$plain_flops == 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops in chains, $plain_flops flops without scan"

set report [open $report_file.partial w]
puts $report "check_floorplan $database"
foreach line $lines {
    puts $report $line
    puts $line
}
close $report
if {$failures} {
    file delete $report_file.partial
    error "check_floorplan: $failures of [llength $lines] checks failed"
}
file rename -force $report_file.partial $report_file
