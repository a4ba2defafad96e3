set source $::env(CHECK_SOURCE)
set target $::env(CHECK_BAD)
read_db $source
set block [ord::get_db_block]

# utilization: logic cells removed from a copy of the tile down to 55% of its core
set core [$block getCoreArea]
set goal [expr {0.55 * [$core dx] * [$core dy]}]
set area 0.0
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isSequential]} {
    lappend logic $inst
  }
}
set removed 0
foreach inst $logic {
  if {$area <= $goal} break
  set master [$inst getMaster]
  set area [expr {$area - double([$master getWidth]) * [$master getHeight]}]
  odb::dbInst_destroy $inst
  incr removed
}
puts "sparse_tile: $removed logic cells removed"
write_db $target
