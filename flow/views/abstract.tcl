source flow/srf_engine/settings.tcl
source flow/common/uncovered.tcl

set database $::env(VIEW_DATABASE)
set lef_file $::env(VIEW_LEF)
if {![file exists $database]} {
  error "abstract: no $database"
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir [file dirname $lef_file]
write_abstract_lef $lef_file.full

# signal pins
set pin_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# supply straps on the layers above the signal routing
set signal_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] <= $signal_level} continue
      dict lappend supply_boxes [$net getName] [list [$layer getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
if {[dict size $supply_boxes] != 2} {
  error "abstract: straps found for [dict keys $supply_boxes], expected one power and one ground net"
}

# keep-out on the south edge, from the routing obstructions that the floorplan put there
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] != [$die yMin]} continue
  dict set keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict size $keepout]} {
  error "abstract: no routing obstruction on the south edge of $design"
}
set keepout_box [lindex [dict values $keepout] 0]

# Every signal layer is obstructed over the die except at the pins. The keep-out stays open on the layers that
# the floorplan keeps clear, so that the chip can place and wire its sensor there.
set obstruction_lines {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $signal_level} continue
  set name [$layer getName]
  set holes [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
  if {[dict exists $keepout $name]} {
    lappend holes [dict get $keepout $name]
  }
  lappend obstruction_lines "    LAYER $name ;"
  foreach rectangle [uncovered $die $holes] {
    lappend obstruction_lines [format "      RECT %s %s %s %s ;" {*}[lmap value $rectangle {expr {double($value) / $dbu}}]]
  }
}

set supply_lines {}
dict for {net boxes} $supply_boxes {
  set use [expr {[[$block findNet $net] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  lappend supply_lines "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer [lsort -unique [lmap box $boxes {lindex $box 0}]] {
    lappend supply_lines "      LAYER $layer ;"
    foreach box $boxes {
      if {[lindex $box 0] ne $layer} continue
      lappend supply_lines [format "        RECT %s %s %s %s ;" {*}[lmap value [lrange $box 1 end] {expr {double($value) / $dbu}}]]
    }
  }
  lappend supply_lines "    END" "  END $net"
}

# The abstract's own supply pins and obstructions are replaced, and the signal pins kept.
set input [open $lef_file.full]
set lines [split [read $input] \n]
close $input
set kept {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp "^  END $skip\\s*$" $line] || ($skip eq "OBS" && [regexp {^  END\s*$} $line])} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (\S+)} $line -> name] && [dict exists $supply_boxes $name]} {
    set skip $name
    continue
  }
  if {[regexp {^  OBS\s*$} $line]} {
    set skip OBS
    continue
  }
  if {[regexp "^END $design\\s*$" $line]} {
    set keepout_microns [lmap value $keepout_box {expr {double($value) / $dbu}}]
    lappend kept {*}$supply_lines "  OBS" {*}$obstruction_lines "  END" \
      [format "# keep-out %s %s %s %s: open on %s for the die's sensor, crossed only on M6 and above" \
        {*}$keepout_microns [join [lsort [dict keys $keepout]] {, }]]
  }
  lappend kept $line
}
if {[lsearch -exact $kept "  OBS"] < 0} {
  error "abstract: no END $design in $lef_file.full"
}
set output [open $lef_file w]
puts -nonewline $output [join $kept \n]
close $output
file delete $lef_file.full

dict for {net boxes} $supply_boxes {
  puts "abstract: $net [llength $boxes] straps"
}
puts "abstract: [dict size $pin_boxes] pin layers, keep-out open on [join [lsort [dict keys $keepout]] { }]"
