# Levelling of the compute clock on the routed wires by threshold swaps of its tree cells, sourced by the ECO stage
# once the extracted parasitics and the constraints are read. The tree and global route stages level the columns,
# the top's leaves and the top's registers against the tiles on estimated wires, which the detailed routes do not
# keep: on the layout of 1b3518c the columns' pins came 33 ps apart routed at SS, and the top's registers 75 to
# 88 ps earlier than on the global route against 61 to 62 ps for the tiles' pins. A swap keeps the cell's
# footprint and pins, so the routed wires stay as they are.
#
# Every compute-domain clock sink counts by its late arrival at its active edge, as flat timing measures skew:
# a register and an SRAM at its clock pin, a falling-edge register less half a period, and a tile by its pin's
# arrival plus the least and the greatest of its registers' window (the .clock file beside its view). At the corner
# with the wider spread, one buffer or inverter above the earliest sink takes the next slower threshold flavour,
# or one above the latest sink the next faster one: the cell nearest the root whose sinks all stay clear of the
# other end by the step a swap gives. A swap stays if the wider of the two corners' spreads narrows, or if the sink
# moved inwards while neither spread grew (another sink tied with it at that end); otherwise the cell takes its old
# flavour back and is not tried that way again. A cell that stays is not tried the other way, so the loop ends.

set level_target 70.0
set level_clearance 4.0
set level_attempts 400
set level_flavours {SL L R}

# the tree below core_clk: each tree cell's parent cell, and each sink's kind and its chain of tree cells
proc level_tree {port} {
    global sram_master tile_master
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set parents {}
    set sinks {}
    set queue [list [list $net ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parent
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$master eq $tile_master} {
                dict set sinks $name [list tile $parent]
            } elseif {$master eq $sram_master} {
                dict set sinks $name [list rise $parent]
            } elseif {[regexp {^(SDFL|DFFL)} $master]} {
                dict set sinks $name [list fall $parent]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                dict set sinks $name [list rise $parent]
            } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set parents [$inst getName] $parent
                        lappend queue [list [$output getNet] [$inst getName]]
                    }
                }
            }
        }
    }
    return [list $parents $sinks]
}

lassign [level_tree core_clk] level_parents level_sinks
# each tree cell's sinks
set level_below {}
dict for {sink entry} $level_sinks {
    set cell [lindex $entry 1]
    while {$cell ne ""} {
        dict lappend level_below $cell $sink
        set cell [dict get $level_parents $cell]
    }
}
puts [format "clock_level: %d sinks below %d tree cells" [dict size $level_sinks] [dict size $level_parents]]

# {corner {sink {early late}}}: each sink's window of late arrivals
proc level_windows {} {
    global level_sinks tile_window
    sta::worst_slack_cmd max
    set found {}
    foreach corner {ss ff} {
        lassign [dict get $tile_window $corner] least greatest
        dict for {sink entry} $level_sinks {
            set kind [lindex $entry 0]
            set time [clock_arrival [get_pins $sink] $corner [expr {$kind eq "fall" ? "fall" : "rise"}]]
            if {$time eq ""} { error "clock_level: no clock arrival at $sink" }
            if {$kind eq "tile"} {
                dict set found $corner $sink [list [expr {$time + $least}] [expr {$time + $greatest}]]
            } else {
                dict set found $corner $sink [list $time $time]
            }
        }
    }
    return $found
}

# {spread earliest_sink latest_sink low high} at one corner
proc level_spread {windows corner} {
    set low ""
    set high ""
    dict for {sink window} [dict get $windows $corner] {
        lassign $window early late
        if {$low eq "" || $early < [lindex $low 1]} { set low [list $sink $early] }
        if {$high eq "" || $late > [lindex $high 1]} { set high [list $sink $late] }
    }
    return [list [expr {[lindex $high 1] - [lindex $low 1]}] [lindex $low 0] [lindex $high 0] [lindex $low 1] [lindex $high 1]]
}
proc level_widest {windows} {
    expr {max([lindex [level_spread $windows ss] 0], [lindex [level_spread $windows ff] 0])}
}

# tree cells above a sink, from the root down, that may take a step (+1 slower, -1 faster) and whose sinks all
# stay clear of the other end
proc level_candidates {windows corner sink step blocked} {
    global level_sinks level_parents level_below level_flavours level_clearance
    lassign [level_spread $windows $corner] width low_sink high_sink low high
    set chain {}
    set cell [lindex [dict get $level_sinks $sink] 1]
    while {$cell ne ""} {
        set chain [linsert $chain 0 $cell]
        set cell [dict get $level_parents $cell]
    }
    set found {}
    set block [ord::get_db_block]
    foreach cell $chain {
        if {[dict exists $blocked $cell,$step]} continue
        set master [[[$block findInst $cell] getMaster] getName]
        if {![regexp {^(BUF|INV)\S*_ASAP7_75t_(L|R|SL)$} $master -> kind flavour]} continue
        set index [expr {[lsearch $level_flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $level_flavours]} continue
        set clear 1
        foreach below [dict get $level_below $cell] {
            lassign [dict get $windows $corner $below] early late
            if {($step > 0 && $late > $high - $level_clearance) || ($step < 0 && $early < $low + $level_clearance)} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend found $cell }
    }
    return $found
}

proc level_swap {cell step} {
    global level_flavours
    set inst [[ord::get_db_block] findInst $cell]
    set master [[$inst getMaster] getName]
    regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $master -> stem flavour
    replace_cell $cell ${stem}_[lindex $level_flavours [expr {[lsearch $level_flavours $flavour] + $step}]]
    return $master
}

proc level_clock {} {
    global level_target level_attempts sdc_file
    set windows [level_windows]
    foreach corner {ss ff} {
        lassign [level_spread $windows $corner] width low_sink high_sink low high
        puts [format "clock_level: before, %s spread %.1f ps, %.1f ps at %s to %.1f ps at %s" $corner $width $low $low_sink $high $high_sink]
    }
    set blocked {}
    set swaps 0
    set attempts 0
    while {[level_widest $windows] > $level_target && $attempts < $level_attempts} {
        set corner [expr {[lindex [level_spread $windows ss] 0] >= [lindex [level_spread $windows ff] 0] ? "ss" : "ff"}]
        lassign [level_spread $windows $corner] width low_sink high_sink
        set tried 0
        foreach {sink step} [list $low_sink 1 $high_sink -1] {
            foreach cell [level_candidates $windows $corner $sink $step $blocked] {
                incr attempts
                incr tried
                set before [level_widest $windows]
                set slew [output_slew [[ord::get_db_block] findInst $cell]]
                set old [level_swap $cell $step]
                set after_windows [level_windows]
                set after [level_widest $after_windows]
                # A sink that ties with another at its end moves inwards without narrowing the spread; the swap
                # stays so long as neither corner's spread grows, and the tie's other sink is the next end.
                set side [expr {$step > 0 ? 0 : 1}]
                set inwards [expr {$step * ([lindex [dict get $after_windows $corner $sink] $side] - [lindex [dict get $windows $corner $sink] $side])}]
                set held [expr {[lindex [level_spread $after_windows ss] 0] <= [lindex [level_spread $windows ss] 0] + 0.05 && \
                    [lindex [level_spread $after_windows ff] 0] <= [lindex [level_spread $windows ff] 0] + 0.05}]
                if {($after < $before - 0.2 || ($held && $inwards > 0.5)) && \
                    [slew_held [[ord::get_db_block] findInst $cell] $slew]} {
                    set windows $after_windows
                    incr swaps
                    dict set blocked $cell,[expr {-$step}] 1
                    puts [format "clock_level: %s %s to %s, %s spread %.1f ps, ss %.1f ps, ff %.1f ps" $cell $old \
                        [[[[ord::get_db_block] findInst $cell] getMaster] getName] $corner $before \
                        [lindex [level_spread $windows ss] 0] [lindex [level_spread $windows ff] 0]]
                    set tried -1
                    break
                }
                puts [format "clock_level: %s %s a flavour %s left as it was, spread %.1f ps at ss and %.1f ps at ff" $cell $old \
                    [expr {$step > 0 ? "slower" : "faster"}] [lindex [level_spread $after_windows ss] 0] [lindex [level_spread $after_windows ff] 0]]
                replace_cell $cell $old
                dict set blocked $cell,$step 1
            }
            if {$tried < 0} break
        }
        if {$tried >= 0} break
    }
    # the constraints are read again, since the port budgets count from the register at the mean clock arrival
    read_sdc $sdc_file
    set windows [level_windows]
    foreach corner {ss ff} {
        lassign [level_spread $windows $corner] width low_sink high_sink low high
        puts [format "clock_level: after %d swaps in %d trials, %s spread %.1f ps, %.1f ps at %s to %.1f ps at %s" \
            $swaps $attempts $corner $width $low $low_sink $high $high_sink]
    }
    return $swaps
}
