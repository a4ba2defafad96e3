source $::env(PROJECT_ROOT)/flow/force_tile/reports.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/settings.tcl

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
# than the tile's own timing at SS. The functional constraints are therefore read without drivers and loads.
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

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
