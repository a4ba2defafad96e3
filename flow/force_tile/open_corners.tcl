# Opens a database with the slow and the fast corner loaded, so that repair sees setup at SS and hold at FF.
proc open_corners {database sdc {clock_tree_built 0}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach library $::env(WC_NLDM_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(BC_NLDM_LIB_FILES) {
    read_liberty -corner fast $library
  }
  read_db $database
  set ::clock_tree_built $clock_tree_built
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
