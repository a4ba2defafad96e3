source flow/srf_engine/settings.tcl
source flow/common/scan_stitch.tcl
read_design 3_1_global
set block [ord::get_db_block]

proc drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set tie [$bterm getNet]
    if {$tie ne "NULL"} {
        $bterm disconnect
        if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
            odb::dbInst_destroy $driver
        }
    }
    $bterm connect $net
}

# tile rows: chains 0 to 3 leave the north row's east end, chains 4 to 7 the south row's
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set east_end {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set row [expr {[[$inst getBBox] yMin] > $die_middle ? "north" : "south"}]
    if {![dict exists $east_end $row] || [[$inst getBBox] xMin] > [[[dict get $east_end $row] getBBox] xMin]} {
        dict set east_end $row $inst
    }
}
foreach row {north south} first {0 4} {
    set tile [dict get $east_end $row]
    for {set bit 0} {$bit < 4} {incr bit} {
        set iterm [$tile findITerm "scan_out\[$bit\]"]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_${row}_row_$bit"]
            $iterm connect $net
        }
        drive_port "scan_out\[[expr {$first + $bit}]\]" $net
    }
    puts "scan_stitch: [$tile getName] ends chains $first to [expr {$first + 3}]"
}

# the top's own flops, one set of chains for each clock domain
set region_east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && ($region_east eq "" || [[$inst getBBox] xMin] < $region_east)} {
        set region_east [[$inst getBBox] xMin]
    }
}
# A synchronizer's first stage must not end a chain, where it would pass a metastable value to its port. The
# first stages are left out of the stitcher's pool, so that it cannot pick one as a tail, and each then goes into
# its chain after the chained flop nearest to it.
proc splice_scan {stage flops} {
    set best ""
    foreach inst $flops {
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set next $iterm }
        }
        if {$next eq ""} continue
        set distance [scan_distance [scan_location $inst] [scan_location $stage]]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $inst $next]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "scan_stitch: no chained flop to take [$stage getName] after" }
    lassign $best inst next
    set input [$stage findITerm SI]
    $input disconnect
    $input connect [[$inst findITerm QN] getNet]
    $next disconnect
    $next connect [scan_net [$stage findITerm QN] "[$stage getName]_scan"]
    puts [format "scan_stitch: %s after %s, %.1f um" [$stage getName] [$inst getName] \
        [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# The stitcher orders each chain by location alone, so that in the bit-sliced FIFOs and queues neighbouring flops
# sit behind different clock gates: on the tree of the first routed tops a shift hop between two gates' registers
# had a few hundred ps of clock path that the two did not share, and the tree stage of 527ad07 found hold misses
# at SS on 3,705 scan inputs (1,869 in the source FIFO, 945 in the walk queue), more than the hold repair's buffer
# limit could mend. Each chain is therefore stitched again with the flops of one clock net (a clock gate's output,
# or the ungated clock) together, in the order in which the location order first meets each net, and the flops of
# a net in their location order. The chain's first and last flops stay.
# a buffer beside the driver of a scan hop longer than the hop limit, so that the long scan wire does not load a
# functional net; returns the net that the next scan input joins
proc scan_hop {net from to name net_name} {
    global scan_hop_limit
    set block [ord::get_db_block]
    if {[scan_distance $from $to] <= $scan_hop_limit * [$block getDbUnitsPerMicron]} { return $net }
    set hop [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    $hop setLocation {*}$from
    $hop setPlacementStatus PLACED
    [$hop findITerm A] connect $net
    set net [odb::dbNet_create $block $net_name]
    [$hop findITerm Y] connect $net
    return $net
}
proc clock_key {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
proc group_chain {input output} {
    global scan_hop_limit
    set block [ord::get_db_block]
    # walk the chain from its scan input through hop buffers and scan inputs
    set net [[$block findBTerm $input] getNet]
    set flops {}
    set hops {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { set next [$inst findITerm QN]; lappend flops $inst; break }
            if {[string match scan_hop_* [$inst getName]]} { set next [$inst findITerm Y]; lappend hops $inst; break }
        }
        if {$next eq ""} break
        set net [$next getNet]
    }
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $output] < 0 || [llength $flops] < 3} {
        error "scan_stitch: the chain from $input ends at [$net getName], not at $output"
    }
    # the same flops grouped by clock net
    set rank {}
    foreach inst [lrange $flops 1 end-1] {
        set key [clock_key $inst]
        if {![dict exists $rank $key]} { dict set rank $key [dict size $rank] }
    }
    set middle [lsort -integer -index 1 [lmap inst [lrange $flops 1 end-1] {list $inst [dict get $rank [clock_key $inst]]}]]
    set order [list [lindex $flops 0] {*}[lmap item $middle {lindex $item 0}] [lindex $flops end]]
    set crossings 0
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[clock_key [lindex $order $index]] ne [clock_key [lindex $order $index-1]]} { incr crossings }
    }
    # undo the stitch between the first and the last flop, hop buffers included, and stitch in the new order
    foreach inst $hops {
        set hop_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $hop_net
    }
    foreach inst $order { [$inst findITerm SI] disconnect }
    set tail_net [[[lindex $order end] findITerm QN] getNet]
    [$block findBTerm $output] disconnect
    set previous [[$block findBTerm $input] getNet]
    set previous_location [scan_port_location $input]
    set buffers 0
    set chain [regsub -all {[^0-9]} $input ""]
    foreach inst $order {
        set location [scan_location $inst]
        set hop_net [scan_hop $previous $previous_location $location scan_hop_c${chain}_[expr {$buffers + 1}] \
            scan_hop_net_c${chain}_[expr {$buffers + 1}]]
        if {$hop_net ne $previous} { incr buffers }
        set previous $hop_net
        [$inst findITerm SI] connect $previous
        set previous [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
        set previous_location $location
    }
    [$block findBTerm $output] connect $tail_net
    puts "scan_stitch: $input grouped by [dict size $rank] clock nets, $crossings crossings, $buffers hop buffers"
}

set domains {core_clk {8 9 10} fab_clk {11}}
set assigned {}
set channel_flops {}
dict for {clock chains} $domains {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[dict exists $assigned $inst]} { error "scan_stitch: [$inst getName] is clocked from both domains" }
        dict set assigned $inst $clock
        if {[lindex [scan_location $inst] 0] > $region_east} {
            if {$clock ne "core_clk"} { error "scan_stitch: [$inst getName] of $clock lies east of the top region" }
            lappend channel_flops [list $inst [lindex [scan_location $inst] 0]]
        } else {
            lappend flops $inst
        }
    }
    set first_stages {}
    set others {}
    foreach inst $flops {
        if {[string match *first_stage* [$inst getName]]} { lappend first_stages $inst } else { lappend others $inst }
    }
    set flops $others
    set inputs [lmap chain $chains {format "scan_in\[%d\]" $chain}]
    set outputs [lmap chain $chains {format "scan_out\[%d\]" $chain}]
    lassign [stitch_scan_chains $flops $inputs $outputs BUFx2_ASAP7_75t_L $scan_hop_limit] lengths buffers
    dict for {output length} $lengths { puts "scan_stitch: $output after $length $clock flops" }
    puts "scan_stitch: $buffers hop buffers in the $clock chains by location"
    foreach input $inputs output $outputs { group_chain $input $output }
    foreach stage $first_stages { splice_scan $stage $flops }

    # the stitcher numbers its hop buffers from one at every call, so each domain's get its own prefix
    foreach inst [$block getInsts] {
        if {[string match scan_hop_* [$inst getName]]} { $inst rename "${clock}_[$inst getName]" }
    }
    foreach net [$block getNets] {
        if {[string match scan_hop_net_* [$net getName]]} { $net rename "${clock}_[$net getName]" }
    }
}

# The column reset registers in the middle channel trail chain 10 from west to east. The one long hop, from
# the east end back to the port, is then the one that functional mode does not time for setup.
set hops 0
set bterm [$block findBTerm {scan_out[10]}]
set previous [$bterm getNet]
$bterm disconnect
set previous_location ""
foreach iterm [$previous getITerms] {
    if {[$iterm isOutputSignal]} { set previous_location [scan_location [$iterm getInst]] }
}
if {$previous_location eq ""} { error "scan_stitch: scan_out\[10\] has no driver" }
foreach item [lsort -integer -index 1 $channel_flops] {
    set inst [lindex $item 0]
    set location [scan_location $inst]
    set next [scan_hop $previous $previous_location $location channel_scan_hop_[expr {$hops + 1}] \
        channel_scan_hop_net_[expr {$hops + 1}]]
    if {$next ne $previous} { incr hops }
    set previous $next
    [$inst findITerm SI] connect $previous
    set previous [scan_net [$inst findITerm QN] "[$inst getName]_scan"]
    set previous_location $location
}
set next [scan_hop $previous $previous_location [scan_port_location {scan_out[10]}] channel_scan_hop_[expr {$hops + 1}] \
    channel_scan_hop_net_[expr {$hops + 1}]]
if {$next ne $previous} { incr hops }
set previous $next
$bterm connect $previous
puts "scan_stitch: [llength $channel_flops] channel flops trail scan_out\[10\], $hops hop buffers"

set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $assigned $inst]} {
        puts "scan_stitch: [$inst getName] is in no domain"
        incr unchained
    }
}
if {$unchained} { error "scan_stitch: $unchained flops left out of the chains" }

# a chain that ended on a synchronizer's first stage would pass a metastable value to its port
for {set chain 8} {$chain < 12} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *first_stage* [[$iterm getInst] getName]]} {
            error "scan_stitch: chain $chain ends on [[$iterm getInst] getName]"
        }
    }
}

write_db $build/3_2_stitch.odb
