# The clock at the tile's core_clk pin as its timing views assume it, and the window of its registers' clock
# arrivals that the top balances against. Sourced by the view stage, the model check and the views' latency files.

# Transition of the top's clock at core_clk, in ps, for each view corner. The views are written at it, since the
# insertion inside the tile grows with the edge that arrives: on the tile of a64d819 the registers' latest clock
# arrival rose from 274.7 to 285.9 ps at SS between an ideal edge and a 35 ps one. The figures are those that the
# routed top of 1b3518c delivered, 34.1 to 35.1 ps at SS and 18.0 to 19.4 ps at FF; the top has no typical
# corner, so the typical view takes the mean of the two.
set clock_pin_transition {WC 35 BC 19 TC 27}

# The earliest and the latest late arrival at the active edge of the clock's registers, in ps, with their count:
# the measure of flat timing's skew, in which a falling-edge register counts its edge less half a period.
proc late_clock_window {clock} {
  sta::worst_slack_cmd max
  set period [get_property [get_clocks $clock] period]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set arcs [$vertex out_edge_iterator]
    set edge ""
    while {[$arcs has_next]} {
      set arc_set [$arcs next]
      if {[$arc_set role] in {"Reg Clk to Q" setup hold}} { set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name] }
    }
    $arcs finish
    if {$edge ni {rise fall}} { error "late_clock_window: no active edge at [get_full_name $pin]" }
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival in {"" INF -INF}} { error "late_clock_window: no clock arrival at [get_full_name $pin]" }
    lappend times [expr {$arrival - ($edge eq "fall" ? $period / 2 : 0)}]
  }
  if {![llength $times]} { error "late_clock_window: $clock reaches no register" }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
