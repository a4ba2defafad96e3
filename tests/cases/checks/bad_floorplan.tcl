set source $::env(CHECK_SOURCE)
set target $::env(CHECK_BAD)
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLVT: every other logic cell to its SLVT twin, well over the limit at either level
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
  if {[incr index] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "bad_floorplan: $swapped cells swapped to SLVT"

if {[$block getName] eq "force_tile"} {
  # utilization: unconnected buffers on the core up to 65% of it
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  set filler [$db findMaster BUFx16f_ASAP7_75t_L]
  set count [expr {int(ceil((0.65 * [$core dx] * [$core dy] - $area) / ([$filler getWidth] * [$filler getHeight])))}]
  for {set number 0} {$number < $count} {incr number} {
    set inst [odb::dbInst_create $block $filler bad_utilization_$number]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "bad_floorplan: $count buffers added"
} else {
  # channel width: the fourth north tile 8 um east
  set tile NULL
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq {g_column[3].u_tile_north}} {
      set tile $inst
    }
  }
  if {$tile eq "NULL"} {
    error "bad_floorplan: no g_column\[3\].u_tile_north"
  }
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {[lindex [$tile getLocation] 0] + 8 * $dbu}] [lindex [$tile getLocation] 1]
  $tile setPlacementStatus FIRM
  puts "bad_floorplan: [$tile getName] moved 8 um east"
}
write_db $target
