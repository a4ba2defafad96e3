# latest arrival of the clock's rising edge at a pin, or of its falling edge less half a period, in ps, at one corner
proc clock_arrival {pin corner {edge rise} {clock core_clk}} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ (\\S+) \\S+ \\S+ $mark \\(clock prop" [$path tag] -> scene] || $scene ne $corner} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    if {$edge eq "fall" && $latest ne ""} {
        set latest [expr {$latest - [get_property [get_clocks $clock] period] / 2}]
    }
    return $latest
}

# Clock sinks of a clock port by group, traced in the database through buffers, inverters and clock gates: the
# top's rising-edge and falling-edge registers, the SRAMs, and the tiles, whose registers are reached through
# their own insertion delay.
proc clock_sinks {port} {
    global tile_master sram_master
    set groups {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$master eq $sram_master} {
                dict lappend groups srams $name
            } elseif {$master eq $tile_master} {
                dict lappend groups tiles $name
            } elseif {[regexp {^(SDFL|DFFL)} $master]} {
                dict lappend groups falling $name
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                dict lappend groups registers $name
            } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $groups
}

# min, mean and max latency of each group at one corner, for the clock of the port of the same name. A tile's
# registers count from its pin's arrival plus the least and the greatest of its clock window, and its mean is the
# window's midpoint.
proc clock_latencies {clock corner} {
    global tile_insertion tile_window
    sta::worst_slack_cmd max
    set found {}
    dict for {group names} [clock_sinks $clock] {
        set times {}
        set lows {}
        set highs {}
        foreach name $names {
            set time [clock_arrival [get_pins $name] $corner [expr {$group eq "falling" ? "fall" : "rise"}] $clock]
            if {$time eq ""} { error "clock_latencies: no clock arrival at $name" }
            if {$group eq "tiles"} {
                lassign [dict get $tile_window $corner] least greatest
                lappend lows [expr {$time + $least}]
                lappend highs [expr {$time + $greatest}]
                set time [expr {$time + [dict get $tile_insertion $corner]}]
            } else {
                lappend lows $time
                lappend highs $time
            }
            lappend times $time
        }
        if {![llength $times]} continue
        dict set found $group [list [tcl::mathfunc::min {*}$lows] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$highs] [llength $times]]
    }
    return $found
}

proc report_clock_latencies {clock} {
    foreach corner {ss ff} {
        set all {}
        dict for {group figures} [clock_latencies $clock $corner] {
            lassign $figures low mean high count
            puts [format "clock %s %s %-9s %5d sinks, latency %.1f to %.1f ps, mean %.1f ps" $clock $corner $group $count $low $high $mean]
            lappend all $low $high
        }
        if {![llength $all]} { error "report_clock_latencies: $clock reaches no sink at $corner" }
        puts [format "clock %s %s skew %.1f ps over every sink, tiles included" $clock $corner \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
}
