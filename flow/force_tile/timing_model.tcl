source $::env(PROJECT_ROOT)/flow/force_tile/reports.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/settings.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/view_clock.tcl
source $::env(PROJECT_ROOT)/flow/common/model_checks.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($::env(VIEW_CORNER)_NLDM_LIB_FILES) {
  read_liberty $library
}
read_db $::env(BUILD_DIR)/$::env(VIEW_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# write_timing_model counts each input's driving cell into that input's arcs, the clock port's into every arc,
# and the SDC's output load on top of its own load tables, which made input hold at the top up to 7.6 ps better
# than the tile's own timing at SS. The functional constraints are therefore read without drivers and loads, and
# the clock port gets the edge that the top's tree delivers instead.
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_input_transition [dict get $clock_pin_transition $::env(VIEW_CORNER)] [get_ports core_clk]

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(BUILD_DIR)/$::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
foreach line [concat [corner_timing_lines] [clock_insertion_lines core_clk]] {
  puts "timing_model: $::env(VIEW_CORNER) $line"
}

set lib_file $::env(BUILD_DIR)/$::env(VIEW_LIB)
file mkdir [file dirname $lib_file]
write_timing_model -library_name [file rootname [file tail $lib_file]] -cell_name force_tile $lib_file

# The registers' clock window for the top's tree, written beside the view: the earliest and the latest late
# arrival of each register's active edge, a falling edge less half a period, as flat timing measures the compute
# clock's skew. The view's own clock tree paths are not that window: on the tile of a64d819 at SS their rising
# pair read 202.6 and 241.3 ps where the registers' late arrivals ran from 229.7 to 274.7 ps.
set window [late_clock_window core_clk]
set channel [open [file rootname $lib_file].clock w]
puts $channel [format "core_clk %s transition %.1f ps late arrival least %.1f ps greatest %.1f ps registers %d" \
  $::env(VIEW_CORNER) [dict get $clock_pin_transition $::env(VIEW_CORNER)] {*}$window]
close $channel
puts "timing_model: $::env(VIEW_CORNER) core_clk late arrival [format {%.1f to %.1f ps over %d registers} {*}$window]"

set summary [derate_model_checks $lib_file]
puts [format "timing_model: %s %d check arcs derated, setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps" \
  $::env(VIEW_CORNER) [lindex $summary 0] {*}[lrange $summary 2 3] {*}[lrange $summary 5 6]]
