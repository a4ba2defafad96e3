source $::env(PROJECT_ROOT)/flow/common/open_stage.tcl
read_libraries
read_db $::env(BUILD_DIR)/$::env(VIEW_DATABASE)
set lef_file $::env(BUILD_DIR)/$::env(VIEW_LEF)
file mkdir [file dirname $lef_file]
write_abstract_lef -bloat_occupied_layers $lef_file.full

# The top routes over the tile on M6 and M7 only, so every layer up to M5 is obstructed over the whole outline,
# except the tile's own pins. The M5 supply straps stay open, because the top lands its M5-M6 vias on them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# outline less the pins
source $::env(PROJECT_ROOT)/flow/common/uncovered.tcl
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set name [$layer getName]
  set boxes [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]
  set rectangles [uncovered $die $boxes]
  dict set obstructions $name $rectangles
}

# obstruction section rewritten with the carved layers
set input [open $lef_file.full]
set lines [split [read $input] \n]
close $input
set start [lsearch -exact $lines "  OBS"]
set end [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
  error "abstract: no obstruction section in $lef_file.full"
}
set section {}
set layer ""
foreach line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {![dict exists $obstructions $layer]} {
      lappend section $line
    }
  } elseif {![dict exists $obstructions $layer]} {
    lappend section $line
  }
}
dict for {name rectangles} $obstructions {
  lappend section "    LAYER $name ;"
  foreach rectangle $rectangles {
    lappend section [format "     RECT  %s %s %s %s ;" {*}[lmap value $rectangle {expr {double($value) / $dbu}}]]
  }
}
set output [open $lef_file w]
puts -nonewline $output [join [concat [lrange $lines 0 $start] $section [lrange $lines $end end]] \n]
close $output
file delete $lef_file.full
dict for {name rectangles} $obstructions {
  puts "abstract: $name obstructed by [llength $rectangles] rectangles around [llength [expr {[dict exists $pin_boxes $name] ? [dict get $pin_boxes $name] : {}}]] pin shapes"
}
