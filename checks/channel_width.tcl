set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_CHANNEL_LIMIT)
set tile_master $::env(CHECK_TILE_MASTER)
if {![file exists $database]} {
  error "channel_width: no $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# tiles by row, west to east
set rows {south {} north {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
  dict lappend rows $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
}
foreach row {south north} {
  dict set rows $row [lsort -integer -index 0 [dict get $rows $row]]
  if {[llength [dict get $rows $row]] < 2} {
    error "channel_width: [llength [dict get $rows $row]] tiles in the $row row of $database"
  }
}

# the keep-out is the hard placement blockage on the south edge
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == [$die yMin]} {
    set keepout [list [$box xMin] [$box xMax]]
  }
}
if {$keepout eq {}} {
  error "channel_width: no keep-out blockage on the south edge of $database"
}

# column channels, the gap around the keep-out aside
set widest 0
set failures 0
foreach row {south north} {
  set previous {}
  foreach tile [dict get $rows $row] {
    if {$previous ne {}} {
      set gap [expr {[lindex $tile 0] - [lindex $previous 1]}]
      set between [string map {\\ ""} "[lindex $previous 4] and [lindex $tile 4]"]
      if {[lindex $previous 1] <= [lindex $keepout 0] && [lindex $tile 0] >= [lindex $keepout 1]} {
        puts "channel_width: $row row, keep-out gap [microns $gap] um between $between"
      } else {
        set ok [expr {$gap >= 0 && $gap <= $limit * $dbu}]
        incr failures [expr {!$ok}]
        set widest [expr {max($widest, $gap)}]
        puts "channel_width: $row row, channel [microns $gap] um between $between[expr {$ok ? "" : ", FAIL"}]"
      }
    }
    set previous $tile
  }
}

# middle channel between the rows
set south_top [tcl::mathfunc::max {*}[lmap tile [dict get $rows south] {lindex $tile 3}]]
set north_bottom [tcl::mathfunc::min {*}[lmap tile [dict get $rows north] {lindex $tile 2}]]
set gap [expr {$north_bottom - $south_top}]
set ok [expr {$gap >= 0 && $gap <= $limit * $dbu}]
incr failures [expr {!$ok}]
set widest [expr {max($widest, $gap)}]
puts "channel_width: middle channel [microns $gap] um[expr {$ok ? "" : ", FAIL"}]"

set verdict [expr {$failures ? "FAIL" : "PASS"}]
set counts "[llength [dict get $rows south]] + [llength [dict get $rows north]] tiles"
puts "channel_width: $verdict [$block getName], $counts, widest channel [microns $widest] um, limit [format %.0f $limit] um"
