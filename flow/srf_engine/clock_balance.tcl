# Balance of the compute clock on the global route's wires, sourced by the global route stage after the first
# route. The tree stage levels the columns, the top's leaves and the column register chains on the placement
# estimate, which the routed wires do not keep: on the release build of aebf547 the columns came 11.7 ps apart at
# the tree stage and 40.1 ps apart routed, and the top's registers spread 894.4 to 985.3 ps at SS routed, 35 ps
# below and 56 ps above their mean. Here the same levelling runs again on the routes, and the leaves rise to a
# target near the late end of their spread rather than to their mean, since the late side was the longer.
#
# Each round adds one delay pair to everything early by more than the tolerance, routes the new cells, reads the
# step that the pair gave each one, and then adds the rest at once and routes again.

set delay_prefix clock_route_delay
set delays 0

# an edit of the placed and routed database: new or resized cells are legalized and their nets routed
proc route_edit {script} {
    global_route -start_incremental
    uplevel 1 $script
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
}

# drivers of the tiles' clock pins, each column's last tap inverter, with the pins they drive
set column_groups {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    set driver [[[$inst findITerm core_clk] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "clock_balance: [$inst getName]/core_clk has no driver" }
    dict lappend column_groups [[$driver getInst] getName] "[$inst getName]/core_clk"
}
if {[dict size $column_groups] < 2} { error "clock_balance: the tiles hang on [dict size $column_groups] clock drivers" }

# the top tap's net, which drives the inverter pairs of the top's gates and registers
set top_lead [$block findInst clock_top_gates_lead]
if {$top_lead eq "NULL"} { error "clock_balance: no clock_top_gates_lead in the database" }
set top_net [[$top_lead findITerm A] getNet]
set top_tap [[$top_net getFirstOutput] getInst]
set leaves [tree_leaves $top_net]
puts "clock_balance: [dict size $column_groups] column drivers, [dict size $leaves] leaves below [$top_net getName]"

proc column_latest {corner} {
    global column_groups
    set found {}
    dict for {driver pins} $column_groups {
        dict set found $driver [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival [get_pins $pin] $corner rise}]]
    }
    return $found
}

# lead at SS of each column driver against the latest column, and of each leaf against the leaves' target
proc balance_leads {} {
    global leaves leaf_target
    set columns [column_latest ss]
    set latest [tcl::mathfunc::max {*}[dict values $columns]]
    set leads {}
    dict for {driver time} $columns { dict set leads $driver [expr {$latest - $time}] }
    dict for {driver sinks} $leaves { dict set leads $driver [expr {$leaf_target - [mean_arrival $sinks]}] }
    return $leads
}

# delay pairs ahead of each instance that a measure finds early by more than the tolerance
proc level {label measure} {
    global balance_tolerance
    set all [uplevel 1 $measure]
    set leads [dict filter $all script {name lead} {expr {$lead > $balance_tolerance}}]
    if {![dict size $leads]} {
        puts "clock_balance: $label, none early by more than $balance_tolerance ps"
        return
    }
    route_edit { delay_ahead [dict keys $leads] A 1 }
    set after [uplevel 1 $measure]
    set added 0
    set steps {}
    dict for {name lead} $leads {
        set step [expr {$lead - [dict get $after $name]}]
        if {$step <= 0} { error "clock_balance: a delay pair ahead of $name changed nothing" }
        dict set steps $name [list $lead $step [expr {int(round($lead / $step))}]]
    }
    route_edit {
        dict for {name figures} $steps {
            set count [lindex $figures 2]
            if {$count == 0} { undelay [list $name] A }
            if {$count > 1} { delay_ahead [list $name] A [expr {$count - 1}] }
            incr added $count
        }
    }
    set pair [expr {[tcl::mathop::+ {*}[lmap figures [dict values $steps] {lindex $figures 1}]] / [dict size $steps]}]
    puts [format "clock_balance: %s, %d delay pairs ahead of %d of %d, %.1f ps a pair on average" $label $added \
        [dict size $steps] [dict size $all] $pair]
}

# the spread of the leaves' mean arrivals at SS: the target is the 90th percentile
proc leaf_spread {} {
    global leaves
    set means [lsort -real [lmap sinks [dict values $leaves] {mean_arrival $sinks}]]
    return [list [lindex $means 0] [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]] [lindex $means end]]
}

estimate_parasitics -global_routing
sta::worst_slack_cmd max
puts "clock_balance: before"
report_clock_latencies core_clk

# slow edges first, since a resized driver moves its leaf
set slow_nets {}
route_edit { set slow_nets [repair_clock_slew {core_clk fab_clk} $clock_slew_limit 4 {estimate_parasitics -global_routing}] }
dict for {net slew} $slow_nets { puts [format "clock_balance: %s still at %.1f ps at ss" $net $slew] }

lassign [leaf_spread] low leaf_target high
puts [format "clock_balance: leaves from %.1f to %.1f ps at ss, target %.1f ps" $low $high $leaf_target]
level "columns and leaves" balance_leads
lassign [leaf_spread] low middle high
puts [format "clock_balance: leaves now from %.1f to %.1f ps at ss" $low $high]
dict for {driver sinks} $leaves {
    set late [expr {[mean_arrival $sinks] - $leaf_target}]
    if {$late > $balance_tolerance} { puts [format "clock_balance: leaf %s late by %.1f ps" $driver $late] }
}

# the top's registers against the tiles' registers, by delay pairs ahead of the earlier side's last inverters. The
# detailed routes bring the top's registers further forward than the tiles' pins: on the layout of 1b3518c the
# top's registers came 75 to 88 ps earlier routed than on the global route at SS and the tiles' pins 61 to 62 ps,
# so the top's registers are set that much later here, less a margin for another layout.
set route_advance 15.0
proc route_lead {} { expr {[tap_lead clock_balance] - $::route_advance} }
set difference [route_lead]
if {$difference > 0} {
    level "column taps" {
        set lead [route_lead]
        set found {}
        foreach driver [dict keys $column_groups] { dict set found $driver $lead }
        set found
    }
} else {
    level "top tap" { dict create [$top_tap getName] [expr {-[route_lead]}] }
}

# Each column's register chain against the tiles' mean, at both corners and both ways. A chain is a string of 13
# or 14 INVx3 delay pairs, which scale between the corners otherwise than the tiles' own trees: on the global route
# of the release build of a612dea, levelled at SS only and only by adding pairs, the chains' registers came up to
# 55 ps after the tiles' mean at SS (1,055 ps, the latest of all compute registers) and up to 20 ps before it at FF.
# One trial pair on every chain gives each its step at both corners; each then keeps the whole number of pairs,
# more or fewer than before, that leaves the smaller of its two offsets' largest.
proc chain_leads {corner} {
    global column_groups block
    set tiles [lindex [dict get [clock_latencies core_clk $corner] tiles] 1]
    set found {}
    foreach column [lsort [lmap driver [dict keys $column_groups] {regexp -inline {^clock_column_[0-9]+} $driver}]] {
        set chain [$block findNet ${column}_registers_clock]
        if {$chain eq "NULL"} { error "clock_balance: no register chain for $column" }
        set pins {}
        foreach iterm [$chain getITerms] {
            if {![$iterm isInputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(SDFL|DFFL)} [[[$iterm getInst] getMaster] getName]]} { dict set ::falling_pins $name 1 }
            lappend pins $name
        }
        dict set found ${column}_registers [expr {$tiles - [mean_arrival $pins $corner]}]
    }
    return $found
}

# the delay pair just ahead of a chain taken out, whether the tree stage or this stage added it
proc unpair {name} {
    global delay_prefix block
    set saved $delay_prefix
    set second [[[[[[$block findInst $name] findITerm A] getNet] getFirstOutput] getInst] getName]
    if {![regexp {^(clock_(route_)?delay)_[0-9]+$} $second -> delay_prefix]} {
        error "clock_balance: $name has no delay pair ahead of it"
    }
    undelay [list $name] A
    set delay_prefix $saved
}

set slow [chain_leads ss]
set fast [chain_leads ff]
route_edit { delay_ahead [dict keys $slow] A 1 }
set slow_after [chain_leads ss]
set fast_after [chain_leads ff]
set changes {}
dict for {name lead} $slow {
    set step_slow [expr {$lead - [dict get $slow_after $name]}]
    set step_fast [expr {[dict get $fast $name] - [dict get $fast_after $name]}]
    if {$step_slow <= 0 || $step_fast <= 0} { error "clock_balance: a delay pair ahead of $name changed nothing" }
    set best ""
    for {set pairs -8} {$pairs <= 8} {incr pairs} {
        set worst [expr {max(abs($lead - $pairs * $step_slow), abs([dict get $fast $name] - $pairs * $step_fast))}]
        if {$best eq "" || $worst < [lindex $best 1]} { set best [list $pairs $worst] }
    }
    lassign $best pairs worst
    dict set changes $name $pairs
    puts [format "clock_balance: %s %.1f ps early at ss and %.1f ps at ff, %+d delay pairs (%.1f and %.1f ps a pair)" \
        $name $lead [dict get $fast $name] $pairs $step_slow $step_fast]
}
route_edit {
    dict for {name pairs} $changes {
        if {$pairs > 1} { delay_ahead [list $name] A [expr {$pairs - 1}] }
        for {set index $pairs} {$index < 1} {incr index} { unpair $name }
    }
}
set slow [chain_leads ss]
set fast [chain_leads ff]
dict for {name lead} $slow {
    puts [format "clock_balance: %s now %.1f ps early at ss and %.1f ps at ff" $name $lead [dict get $fast $name]]
}

puts "clock_balance: after"
report_clock_latencies core_clk
