# Mean, least and greatest clock arrival at the registers for each corner, in ps, measured as the port budgets
# measure it (the midpoint of early and late arrival at each register's active edge).
proc clock_insertion_lines {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  set lines {}
  dict for {corner values} $times {
    set least [tcl::mathfunc::min {*}$values]
    set greatest [tcl::mathfunc::max {*}$values]
    lappend lines [format "%s insertion at %s: mean %.1f ps, least %.1f ps, greatest %.1f ps, spread %.1f ps, %d registers" \
      $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $least $greatest \
      [expr {$greatest - $least}] [llength $values]]
  }
  return $lines
}

proc corner_timing_lines {} {
  set lines {}
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return $lines
}

# Mean arrival of the named registers less the mean over every register, in ps, at one corner.
proc port_register_offset {clock names corner} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set all {}
  set ports {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set time [expr {[dict get $corners $corner] * 1e12}]
    lappend all $time
    if {[dict exists $wanted [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend ports $time
    }
  }
  if {![llength $ports]} {
    error "port_register_offset: none of the port registers is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list [expr {[tcl::mathop::+ {*}$ports] / [llength $ports] - $mean}] [llength $ports]]
}
