source $::env(PROJECT_ROOT)/flow/force_tile/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/reports.tcl
source $::env(PROJECT_ROOT)/flow/common/threshold_share.tcl
open_corners $::env(BUILD_DIR)/6_final.odb $::env(SDC_FILE) 1

# The SPEF is read for each corner, or the fast corner keeps estimated wires.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final.spef
}

# Port budgets count from the register at the mean clock arrival, found when the constraints are read, so they are
# read again over the extracted wires, as sign-off reads them. Read before, they counted from a register 7 ps
# later at SS on the routed tile of 5520dfd, where src_out[85] read +2.9 ps here and -4.2 ps in sign-off.
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set lines [concat [corner_timing_lines] [clock_insertion_lines core_clk]]

# cells, area and wires
set cells 0
set clock_cells 0
set physical 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    incr physical
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lappend lines [format "cells %d (clock tree %d), taps, end caps and fillers %d" $cells $clock_cells $physical]
lappend lines [format "cell area %.1f um2, utilization %.1f%%" [expr {$area / $dbu / $dbu}] \
  [expr {100 * $area / ([$core dx] * double([$core dy]))}]]
lappend lines "threshold flavours [threshold_line [threshold_counts $block]]"

# router's own markers
set markers 0
if {[file exists $::env(BUILD_DIR)/5_2_route_drc.rpt]} {
  set report [open $::env(BUILD_DIR)/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
lappend lines "detailed route markers $markers"

# worst setup paths at the slow corner
lappend lines "worst paths at slow: slack ps, start, end"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend lines [format "  %7.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set output [open $::env(BUILD_DIR)/6_final_report.txt w]
foreach line $lines {
  puts $line
  puts $output $line
}
close $output

# picture without the supply rails
save_image -resolution 0.25 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PROJECT_ROOT)/runs/img/force_tile-final.png
