source $::env(PROJECT_ROOT)/flow/force_tile/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/flop_swap.tcl
open_corners $::env(BUILD_DIR)/5_2_route.odb $::env(SDC_FILE) 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/5_2_route.spef
}

# Port budgets count from the register at the mean clock arrival, found when the constraints are read, so they are
# read again over the extracted wires, as sign-off reads them. Read before, they counted from a register 7 ps
# later at SS on the routed tile of 5520dfd, where src_out[85] read +2.9 ps here and -4.2 ps in sign-off. They are
# read again after each round of swaps too: on the tile of ae0448c, the worst setup slack read -1107.6 ps at SS
# after the hold path swaps, where report_checks found -2.1 ps, and a fresh read gave -2.1 ps again.
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
foreach line [corner_timing_lines] {
  puts "hold_swap: before, $line"
}

# Hold misses after extraction are mended by giving the launching flop the RVT cell of the same footprint, which
# is slower and has the same pins, so the routed wires stay as they are; a swap is kept only if every path from
# the flop keeps the setup target at SS. Setup misses at SS then give the launching flop the SLVT cell, kept only
# where every path from it keeps the hold target at FF. The resizer cannot make these swaps, because the scan
# flops are barred from it. The hold target leaves room for flat timing across the hierarchy, where a path inside
# the tile reads a few picoseconds worse than in the tile alone. (The first routed tile at the 126 um outline
# missed setup by 5.2 ps on res_out[6], launched by an LVT flop.)
set hold_target_ps 8
set setup_target_ps 3
swap_launchers hold_swap {^(.*)_(L|R|SL)$} min fast $hold_target_ps R max $setup_target_ps
read_sdc $::env(SDC_FILE)
foreach line [corner_timing_lines] {
  puts "hold_swap: after the RVT swaps, $line"
}
swap_launchers hold_swap {^(.*)_(L|R|SL)$} max slow 0 SL min $hold_target_ps
read_sdc $::env(SDC_FILE)
foreach line [corner_timing_lines] {
  puts "hold_swap: after the SLVT swaps, $line"
}
# What hold the launcher swaps leave, on paths from RVT flops or ports, is mended along the data path.
swap_path_cells hold_swap {^(.*_ASAP7_75t)_(L|R|SL)$} min fast $hold_target_ps R max $setup_target_ps
read_sdc $::env(SDC_FILE)
foreach line [corner_timing_lines] {
  puts "hold_swap: after the hold path swaps, $line"
}

# Setup that the launcher swaps leave is mended along the path in the same way, with SLVT cells where hold at FF
# keeps its target. On the routed tile of ae0448c, bus/phase[0] to bus/src_out[30] read -2.1 ps at SS after the
# launcher swaps, through a BUFx5 with 46 loads and an AO32x1 on 23 fF of wire.
swap_path_cells hold_swap {^(.*_ASAP7_75t)_(L|R|SL)$} max slow $setup_target_ps SL min $hold_target_ps
read_sdc $::env(SDC_FILE)
foreach line [corner_timing_lines] {
  puts "hold_swap: after the setup path swaps, $line"
}

# What the swaps leave is reported, and not repaired here. A buffer ECO with an incremental route was tried on
# this database: the router reported 0 violations after two full passes, but the database it wrote held 2,165
# shorts and 4,178 non-rectangular shapes in one 10 x 10 um box that held 6 markers before (drt::check_drc), and the
# tile failed sign-off's routing and drc checks. The routed wires are therefore never touched by this stage.
set hold_left [sta::time_sta_ui [sta::worst_slack_scene fast min]]
set setup_left [sta::time_sta_ui [sta::worst_slack_scene slow max]]
if {$hold_left < 0 || $setup_left < 0} {
  puts "hold_swap: misses left after the swaps, setup [format %.1f $setup_left] ps at SS, hold [format %.1f $hold_left] ps at FF"
} elseif {$hold_left < $hold_target_ps} {
  puts "hold_swap: hold [format %.1f $hold_left] ps at FF after the swaps, under the $hold_target_ps ps target for flat timing"
}
write_db $::env(BUILD_DIR)/5_3_hold_swap.odb
