source flow/srf_engine/settings.tcl
foreach file $lib_files { read_liberty $file }
read_db $build/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# a cell in the keep-out
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[string match u_walk/* [$inst getName]]} {
        $inst setLocation $middle_x [expr {[$die yMin] + 10000}]
        break
    }
}

# an east tile of the north row upright
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
        break
    }
}

# a particle SRAM turned with its pins away from the leaf expander
set sram [$block findInst u_particle_sram_0/u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus LOCKED

# fabric_valid on the north edge
set bpin [lindex [[$block findBTerm fabric_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 50000 [expr {[$die yMax] - 100}] 50100 [$die yMax]

# the die 200 um wider on the east
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 200000}] [$die yMax]]

file mkdir $build/bad
write_db $build/bad/3_place.odb
