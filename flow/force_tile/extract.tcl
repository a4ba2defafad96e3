source $::env(PROJECT_ROOT)/flow/common/open_stage.tcl
read_libraries
read_db $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).odb

# netlist without taps and fillers
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).v

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD_DIR)/$::env(EXTRACT_STAGE).spef
