# Editing procedures for the compute clock tree, shared by the tree stage and the global route stage. They read
# and change the database of the open session: inverter stages and pairs, delay pairs ahead of a pin, arrivals of
# groups of sinks, the leaves of a tree, and the drivers of clock nets sized up for slew.

proc microns {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }
proc centre {box} { list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] }


# The trunk and branches are chains of inverters, not buffers. A buffer's fall delay exceeds its rise delay by
# about 6 ps at SS, which on the first routed top put every falling-edge register about 40 ps behind the rising
# ones through twelve buffers. In a chain of like inverters the two edges take each hop in turn and come out even.
proc add_stage {master name point input} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    lassign $point x y
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}
proc add_pair {master name point input} {
    return [add_stage $master $name $point [add_stage $master ${name}_lead $point $input]]
}

# Delay pairs of inverters ahead of one pin of each named instance, named after the stage that adds them.
set delay_master [[ord::get_db] findMaster $clock_delay_inverter]
set delay_prefix clock_delay
set delays 0
proc delay_ahead {names pin count} {
    global delay_master delay_prefix delays block
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "delay_ahead: no instance $name" }
        set input [$inst findITerm $pin]
        set net [$input getNet]
        set point [centre [$inst getBBox]]
        for {set index 0} {$index < $count} {incr index} {
            set net [add_pair $delay_master ${delay_prefix}_[incr delays] $point $net]
        }
        $input disconnect
        $input connect $net
    }
}

# the delay pair just ahead of one pin of each named instance taken out again
proc undelay {names pin} {
    global block delay_prefix
    foreach name $names {
        set input [[$block findInst $name] findITerm $pin]
        set net [$input getNet]
        set second [[$net getFirstOutput] getInst]
        set first [[[[$second findITerm A] getNet] getFirstOutput] getInst]
        if {![string match ${delay_prefix}_* [$second getName]] || [$first getName] ne "[$second getName]_lead"} {
            error "undelay: $name has no delay pair ahead of $pin"
        }
        set inner [[$second findITerm A] getNet]
        set upper [[$first findITerm A] getNet]
        $input disconnect
        $input connect $upper
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $second
            odb::dbNet_destroy $net
            odb::dbInst_destroy $first
            odb::dbNet_destroy $inner
        }
    }
}

# Mean arrival at a corner over named clock pins, each by the edge that clocks it: falling-edge registers
# (listed in falling_pins by tree_leaves) by their falling edge less half a period.
set falling_pins {}
proc mean_arrival {names {corner ss}} {
    set sum 0.0
    foreach name $names {
        set edge [expr {[dict exists $::falling_pins $name] ? "fall" : "rise"}]
        set time [clock_arrival [get_pins $name] $corner $edge]
        if {$time eq ""} { error "mean_arrival: no clock arrival at $name" }
        set sum [expr {$sum + $time}]
    }
    return [expr {$sum / max(1, [llength $names])}]
}

# Leaves of the tree below a net: each buffer or inverter whose net drives registers or SRAMs and no further
# tree cell, with its sinks. A net that drives registers and further tree cells as well is left out, since a
# delay there would also reach the leaves below it.
proc tree_leaves {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks {}
        set branches 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master] || $master eq $::sram_master} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[regexp {^(SDFL|DFFL)} $master]} { dict set ::falling_pins [lindex $sinks end] 1 }
            } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm Y] getNet]
                incr branches
            } elseif {[string match ICG* $master] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
                lappend nets [[$inst findITerm GCLK] getNet]
                incr branches
            }
        }
        set driver [[$net getFirstOutput] getInst]
        if {[llength $sinks] && !$branches && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            dict set found [$driver getName] $sinks
        }
    }
    return $found
}

# lead of the top's registers over the tiles' registers at SS, tiles counted with their own insertion
proc tap_lead {label} {
    set latencies [clock_latencies core_clk ss]
    set top [lindex [dict get $latencies registers] 1]
    set tiles [lindex [dict get $latencies tiles] 1]
    puts [format "%s: registers at %.1f ps, tiles at %.1f ps at ss" $label $top $tiles]
    return [expr {$top - $tiles}]
}

# Drive strengths that a clock net's driver steps up through when its sinks see too slow an edge.
set clock_size_ladders {
    {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc next_size {master} {
    if {![regexp {^([A-Z]+x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} { return "" }
    foreach ladder $::clock_size_ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0 && $index < [llength $ladder] - 1} { return [lindex $ladder $index+1]_$flavour }
    }
    return ""
}

# Every net of the clock network below the named ports, through buffers, inverters and clock gates.
proc clock_network_nets {ports} {
    set found {}
    set nets {}
    foreach port $ports { lappend nets [[[ord::get_db_block] findBTerm $port] getNet] }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output ne "NULL"} { lappend nets $output }
        }
    }
    return $found
}

# slowest edge at any input pin of a net, in ps, over the corners loaded
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# The driver of each clock net on which some input pin sees a slower edge than the limit (ps, the worst of the
# corners loaded) steps up one drive strength a round, for up to the given rounds. Sign-off holds register clock
# pins to 60 ps at the typical corner; the slow corner's edges are about 1.5 times as slow. Returns the nets still
# over the limit, with their worst slew.
proc repair_clock_slew {ports limit rounds estimate} {
    set nets [clock_network_nets $ports]
    for {set round 1} {$round <= $rounds} {incr round} {
        eval $estimate
        sta::worst_slack_cmd max
        set over {}
        set resized 0
        foreach net $nets {
            set worst [net_worst_slew $net]
            if {$worst <= $limit} continue
            dict set over [$net getName] $worst
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set bigger [next_size [[[$driver getInst] getMaster] getName]]
            if {$bigger eq ""} continue
            replace_cell [get_cells [[$driver getInst] getName]] $bigger
            incr resized
        }
        puts "clock slew round $round: [dict size $over] clock nets over $limit ps, $resized drivers sized up"
        if {!$resized} break
    }
    eval $estimate
    sta::worst_slack_cmd max
    set left {}
    foreach net $nets {
        set worst [net_worst_slew $net]
        if {$worst > $limit} { dict set left [$net getName] $worst }
    }
    return $left
}
