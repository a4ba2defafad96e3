source flow/srf_engine/corners.tcl
source flow/common/flop_swap.tcl
read_corners 5_route
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ECO on the routed database: the extracted wires show the misses that the global-route estimate hid, and flop
# threshold swaps, which keep every cell's footprint and pins, mend what they can. With no miss the routed
# database passes through unchanged. The hold margin covers the gap between this extraction and sign-off's: on the
# layout of a612dea the flow read +3.4 ps at FF from fabric_data[94] into the fabric FIFO, where sign-off read
# -1.3 ps.
set eco_hold_margin 8
# The routed wires' parasitics are extracted in a session of their own (extract.tcl), which keeps the router's
# patches. The constraints are read again over them, since the port budgets count from the register at the mean
# clock arrival, found when they are read; after threshold swaps a stale read of the worst slack was also seen.
proc read_routed {title} {
    global build sdc_file
    foreach corner {ss ff} { read_spef -corner $corner $build/5_route_rc.spef }
    read_sdc $sdc_file
    report_corners $title
}
proc misses {} {
    global eco_hold_margin
    set found 0
    foreach corner {ss ff} {
        if {[sta::worst_slack_scene $corner max] < 0} { incr found }
        if {[sta::worst_slack_scene $corner min] * 1e12 < $eco_hold_margin} { incr found }
    }
    return $found
}
read_routed "eco, routed"

# The swaps need no new wires: the launching flop of a hold miss at FF takes the RVT cell of its
# footprint where setup at SS keeps 3 ps, and that of a setup miss at SS the SLVT cell where hold at FF keeps the
# margin. The scan flops are barred from the resizer, which cannot make these swaps.
swap_launchers eco {^(SDF.*)_(L|R|SL)$} min ff $eco_hold_margin R max 3
swap_launchers eco {^(SDF.*)_(L|R|SL)$} max ss 0 SL min $eco_hold_margin
# What hold the launcher swaps leave, on paths from RVT flops or ports, is mended along the data path: in the
# release build at the 126 um tile, -2.0 ps at FF from fabric_data[7] through an LVT input buffer.
swap_path_cells eco {^(.*_ASAP7_75t)_(L|R|SL)$} min ff $eco_hold_margin R max 3
# Setup that the launcher swaps leave is mended the same way, with SLVT cells where hold at FF keeps the margin: the
# global route of the tree of inverter pairs left -11.8 ps at SS on the config registers' clock-gate enables.
swap_path_cells eco {^(.*_ASAP7_75t)_(L|R|SL)$} max ss 0 SL min $eco_hold_margin
read_sdc $sdc_file
report_corners "eco, after the swaps"

# What the swaps leave is reported, and not repaired here: a buffer ECO with an incremental route on the routed
# tile left the database full of shorts that the router did not report, so the routed wires are never touched.
if {[misses]} { puts "eco: misses left after the swaps, see the figures above" }
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
write_db $build/5_2_eco.odb
