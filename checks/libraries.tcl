set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7

# standard cells of the three flavours and the SRAM at one corner (SS or FF)
# The SRAM has a typical view only, which serves both corners.
proc cell_libraries {corner} {
  global platform
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  foreach file $files {
    if {![file exists $file]} {
      error "cell_libraries: no $file"
    }
  }
  return $files
}
