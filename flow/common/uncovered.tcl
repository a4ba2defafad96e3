# die less the given boxes, as vertical slabs between box edges
proc uncovered {die boxes} {
  set edges [list [$die xMin] [$die xMax]]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set rectangles {}
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend covered [list $y0 $y1]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend rectangles [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend rectangles [list $left $bottom $right [$die yMax]]
    }
  }
  return $rectangles
}
