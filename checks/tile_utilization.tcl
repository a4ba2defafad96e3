set database $::env(CHECK_DATABASE)
set lowest $::env(CHECK_UTILIZATION_MIN)
set highest $::env(CHECK_UTILIZATION_MAX)
if {![file exists $database]} {
  error "tile_utilization: no $database"
}
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  error "tile_utilization: $database has no core area"
}

# every placed cell but fill, decap, taps and end caps, which only take what the rest leaves
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$unplaced} {
  error "tile_utilization: $unplaced cells of $database are not placed"
}

set dbu [$block getDbUnitsPerMicron]
set utilization [expr {$cell_area / $core_area}]
set verdict [expr {$utilization >= $lowest && $utilization <= $highest ? "PASS" : "FAIL"}]
puts [format "tile_utilization: %s %s, cells %.1f um2 in a core of %.1f um2, utilization %.1f%%, band %.1f%% to %.1f%%" \
  $verdict [$block getName] [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {100 * $utilization}] \
  [expr {100 * $lowest}] [expr {100 * $highest}]]
