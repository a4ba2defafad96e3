set database $::env(VIEW_DATABASE)
set folder $::env(VIEW_FOLDER)
if {![file exists $database]} {
  error "netlist: no $database"
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
file mkdir $folder

# netlists
# Taps, fillers and decaps have no function, so the netlist for simulation and timing goes without them. The
# netlist for the chip's LVS keeps every instance and its supply connections.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match DECAP* [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "netlist: physical-only masters [join $physical { }]"
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_lvs.v

# pin order
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "netlist: [$bterm getName] has [llength $bpins] pin shapes"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    error "netlist: [$bterm getName] lies on no edge of the die"
  }
  if {$side in {west east}} {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set width [expr {[$box yMax] - [$box yMin]}]
  } else {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set width [expr {[$box xMax] - [$box xMin]}]
  }
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list [$bterm getName] $direction $side $layer [expr {$offset / $dbu}] [expr {double($width) / $dbu}]]
}

# west, north, east, south, each from its south or west end
set side_order {west 0 north 1 east 2 south 3}
set rows [lsort -integer -index 6 [lsort -real -index 4 [lmap row $rows {
  linsert $row end [dict get $side_order [lindex $row 2]]
}]]]
set output [open $folder/${design}_pins.csv w]
puts $output "pin,direction,side,layer,offset_um,width_um"
foreach row $rows {
  lassign $row name direction side layer offset width
  puts $output [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $side $layer $offset $width]
}
close $output
puts "netlist: $design, [llength $rows] signal pins, [llength [$block getInsts]] instances"
