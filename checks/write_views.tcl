source checks/libraries.tcl
source $platform/liberty_suppressions.tcl

set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
if {![file exists $database]} {
  error "write_views: no $database"
}
foreach file [cell_libraries SS] {
  read_liberty $file
}
read_db $database

# physical-only cells have no function to simulate or time
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $netlist.partial
file rename -force $netlist.partial $netlist

# Estimated parasitics stand in until the routed database has its extracted SPEF. The clock is still one
# unbuffered net there, whose estimate would say nothing of the tree, so its wires are left ideal.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_sdc $::env(CHECK_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -resistance 1e-10 -capacitance 1e-10
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF).partial
  file rename -force $::env(CHECK_SPEF).partial $::env(CHECK_SPEF)
}
puts "write_views: $netlist from $database"
