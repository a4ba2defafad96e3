# Threshold swaps of launching flops on a routed database, shared by the tile's and the top's ECO stages. A swap
# keeps the cell's footprint and pins, so the routed wires stay as they are.

# Worst slack of one side (max or min) over an instance's output pins, in the time unit of the constraints.
proc flop_output_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$side]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Sign-off's slew limit is 320 ps at SS. A swap to a slower flavour keeps each pin that the cell drives within
# swap_slew_ceiling, or no slower than it was: on the top of 420fbc0 sign-off read one pin at 324.5 ps at SS
# (u_expander/place10588/A) after an ECO whose swaps did not look at slew. The ceiling leaves 10% for the gap
# between the flow's extraction and sign-off's.
set swap_slew_ceiling 288.0

# Worst slew, in ps at the slowest scene, over the pins that an instance's outputs drive.
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Whether a swap kept the slews that an instance drives within the ceiling, or no worse than before.
proc slew_held {inst before} {
  global swap_slew_ceiling
  return [expr {[output_slew $inst] <= max($swap_slew_ceiling, $before + 0.1)}]
}

# The launching flop of each path of one side (delay max or min) in one scene with slack under limit takes the
# named threshold flavour (R, L or SL) of its cell, if its master matches pattern (stem and flavour as the two
# groups). The swap is kept only if every path from the flop keeps floor on the guard side (max or min) and the slews
# it drives are held (slew_held); else the flop takes its old cell again. The paths are read before any swap, since a
# swap invalidates them. Prints one line under the prefix and returns the number of swaps kept.
proc swap_launchers {prefix pattern delay scene limit flavour guard floor} {
  set block [ord::get_db_block]
  set names {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $limit] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set names [[sta::sta_to_db_inst [$start instance]] getName] 1
    }
  }
  set kept 0
  set back 0
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp $pattern [$master getName] -> stem old] || $old eq $flavour} continue
    set slew [output_slew $inst]
    replace_cell $name ${stem}_$flavour
    if {[flop_output_slack $inst $guard] < $floor || ![slew_held $inst $slew]} {
      replace_cell $name [$master getName]
      incr back
    } else {
      incr kept
    }
  }
  puts "$prefix: $kept launching flops to ${flavour}VT for $delay misses in $scene, $back put back for $guard"
  return $kept
}

# Misses that the launcher swaps leave, such as hold from input ports or setup through long logic, are mended along
# the data path: each cell on the path of a miss of one side (delay max or min) in the scene, in path order, takes
# the named threshold flavour of its footprint if its pattern allows, and keeps it only if every path through the
# cell keeps floor on the guard side and the slews it drives are held; the walk along one path stops once its
# endpoint reaches limit. Prints one line under the prefix and returns the number of swaps kept.
proc swap_path_cells {prefix pattern delay scene limit flavour guard floor} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $limit] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend cells [[sta::sta_to_db_inst [$pin instance]] getName]
    }
    set endpoint [get_property $path endpoint]
    lappend ends [list [get_full_name $endpoint] [get_property $endpoint is_port] $cells]
  }
  set kept 0
  set back 0
  foreach end $ends {
    lassign $end endpoint is_port cells
    foreach name $cells {
      set object [expr {$is_port ? [get_ports $endpoint] : [get_pins $endpoint]}]
      if {[get_property $object slack_$delay] >= $limit} break
      set inst [$block findInst $name]
      set master [$inst getMaster]
      if {![regexp $pattern [$master getName] -> stem old] || $old eq $flavour} continue
      set slew [output_slew $inst]
      replace_cell $name ${stem}_$flavour
      if {[flop_output_slack $inst $guard] < $floor || ![slew_held $inst $slew]} {
        replace_cell $name [$master getName]
        incr back
      } else {
        incr kept
      }
    }
  }
  puts "$prefix: $kept cells on [llength $ends] paths with $delay misses in $scene to ${flavour}VT, $back put back for $guard"
  return $kept
}

# Drivers of pins whose slew is over swap_slew_ceiling take the next faster flavour of their footprint, kept only
# where every path through the cell keeps the hold floor at the min side. Prints one line under the prefix and
# returns the number of pins still over.
proc swap_slew_drivers {prefix pattern hold_floor} {
  global swap_slew_ceiling
  set kept 0
  set back 0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[output_slew $inst] <= $swap_slew_ceiling} continue
    set master [$inst getMaster]
    if {[regexp $pattern [$master getName] -> stem old] && $old ne "SL"} {
      replace_cell [$inst getName] ${stem}_[expr {$old eq "R" ? "L" : "SL"}]
      if {[flop_output_slack $inst min] < $hold_floor} {
        replace_cell [$inst getName] [$master getName]
        incr back
      } else {
        incr kept
      }
    }
    if {[output_slew $inst] > $swap_slew_ceiling} { incr over }
  }
  puts "$prefix: $kept drivers faster for slews over $swap_slew_ceiling ps, $back put back for min, $over still over"
  return $over
}
