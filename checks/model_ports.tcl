source checks/libraries.tcl
source flow/common/model_checks.tcl

set corner $::env(CHECK_CORNER)
set model_file $::env(CHECK_MODEL)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set block_libraries [expr {[info exists ::env(CHECK_BLOCK_LIBS)] ? $::env(CHECK_BLOCK_LIBS) : {}}]
set tolerance_ps $::env(CHECK_TOLERANCE_PS)
if {$corner ni {SS FF}} {
  error "model_ports: corner $corner"
}
foreach file [concat [list $model_file $netlist $spef $sdc] $block_libraries] {
  if {![file exists $file]} {
    error "model_ports: no $file"
  }
}

# model arcs
# Arcs are keyed by port, kind, clock port, clock edge and data edge. A check arc holds its scalar value, an
# output arc its load axis and delays.
set channel [open $model_file]
set lines [split [read $channel] \n]
close $channel
set model {}
set model_cell ""
set area ""
set pin ""
set groups {}
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "/\**" $line]} continue
  set group [lindex $groups end]
  if {[regexp {^\}$} $line]} {
    if {$group eq "timing" && ![dict exists $arc type]} {
      error "model_ports: $model_file line $number: timing group without a type"
    }
    if {$group eq "timing" && [dict get $arc type] ni {min_clock_tree_path max_clock_tree_path}} {
      foreach {table edge} {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} {
        if {![dict exists $arc $table]} continue
        set kind [dict get {setup_rising setup setup_falling setup hold_rising hold hold_falling hold
          rising_edge output falling_edge output} [dict get $arc type]]
        set clock_edge [expr {[string match *_falling [dict get $arc type]] || [dict get $arc type] eq "falling_edge" ? "fall" : "rise"}]
        dict set model [list $pin $kind [dict get $arc related] $clock_edge $edge] [dict get $arc $table]
      }
    }
    set groups [lrange $groups 0 end-1]
    continue
  }
  if {$group eq "timing"} {
    if {[regexp {^related_pin\s*:\s*"(\S+)"\s*;$} $line -> related]} {
      dict set arc related $related
    } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> type]} {
      if {$type ni {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge
          min_clock_tree_path max_clock_tree_path}} {
        error "model_ports: $model_file line $number: timing type $type"
      }
      dict set arc type $type
    } elseif {[regexp {^timing_sense\s*:\s*\w+\s*;$} $line]} {
    } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*\w+\s*\)\s*\{$} $line -> table]} {
      lappend groups $table
    } else {
      error "model_ports: $model_file line $number not read: $line"
    }
    continue
  }
  if {$group in {rise_constraint fall_constraint cell_rise cell_fall rise_transition fall_transition}} {
    if {[regexp {^index_1\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> values]} {
      dict set arc ${group}_index [split [string map {" " ""} $values] ,]
    } elseif {[regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> values]} {
      set values [split [string map {" " ""} $values] ,]
      if {[dict exists $arc ${group}_index]} {
        dict set arc $group [list [dict get $arc ${group}_index] $values]
      } else {
        dict set arc $group $values
      }
    } else {
      error "model_ports: $model_file line $number not read: $line"
    }
    continue
  }
  if {[regexp {^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{$} $line -> model_cell]} {
    lappend groups cell
  } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> pin]} {
    lappend groups pin
  } elseif {[regexp {^timing\s*\(\s*\)\s*\{$} $line]} {
    set arc {}
    lappend groups timing
  } elseif {[regexp {^(\w+)\s*(\([^)]*\))?\s*\{$} $line -> name]} {
    lappend groups $name
  } elseif {$group eq "cell" && [regexp {^area\s*:\s*([0-9.]+)} $line -> area]} {
  }
}
if {[llength $groups]} {
  error "model_ports: $model_file ends inside [lindex $groups end]"
}
if {$model_cell eq "" || $area eq "" || $area <= 0} {
  error "model_ports: $model_file has no cell with an area"
}

# the level's own timing
# The model is written without the parent's drivers, which the parent applies to it, so they are left out here
# too. Its setup and hold arcs carry the level's derates, so inputs are timed with them.
foreach file [concat [cell_libraries $corner] $block_libraries] {
  read_liberty $file
}
read_verilog $netlist
link_design $model_cell
read_spef $spef
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The tile's models are written at the clock edge that the top delivers to core_clk, so its own timing takes it too.
if {$model_cell eq "force_tile"} {
  source flow/force_tile/view_clock.tcl
  set_input_transition [dict get $clock_pin_transition [dict get {SS WC FF BC} $corner]] [get_ports core_clk]
}

foreach supply {VDD VSS} {
  if {![regexp "pin\\s*\\(\\s*\"?$supply\"?\\s*\\)" [join $lines \n]]} {
    error "model_ports: $model_file has no supply pin $supply"
  }
}

# reference figures, as write_timing_model defines them
set reference {}
set reference_min {}
set clock_ports [lmap clock [all_clocks] {clock_port $clock}]
set constant {}
set ports {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {VDD VSS} || $name in $clock_ports} continue
  lappend ports $name
  set pin [sta::get_port_pin_error port $port]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    dict set constant $name "constant $value"
    continue
  }
  if {[get_property $port direction] ne "input"} {
    lappend outputs $port
  } elseif {![llength [get_pins -quiet -of_objects [[$pin term] net]]]} {
    dict set constant $name unloaded
  } else {
    set reference [dict merge $reference [input_check_figures $port]]
  }
}

# output: the latest arrival at the port after the launching clock edge
# An output arc is a delay arc, which the parent derates itself, so outputs are timed without the derates.
unset_timing_derate
foreach port $outputs {
  set name [get_full_name $port]
  set pin [sta::get_port_pin_error port $port]
  set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
  dict set constant $name "load $load"
  # arrivals rather than path ends, because the shift-only scan outputs are false paths for setup here
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock mark]} continue
        set clock [get_clocks -quiet $clock]
        if {$clock eq ""} continue
        set launch [expr {$mark eq "^" ? "rise" : "fall"}]
        set edge_time [lindex [$clock waveform] [expr {$launch eq "rise" ? 0 : 1}]]
        set figure [expr {[picoseconds [$path arrival]] - [sta::time_sta_ui $edge_time]}]
        set key [list $name output [clock_port $clock] $launch $edge]
        if {$side eq "max"} {
          if {![dict exists $reference $key] || $figure > [dict get $reference $key]} {
            dict set reference $key $figure
          }
        } elseif {![dict exists $reference_min $key] || $figure < [dict get $reference_min $key]} {
          dict set reference_min $key $figure
        }
      }
      $paths finish
    }
  }
}

# model delay at a load, linear between the axis points and beyond them
proc model_delay {table load} {
  lassign $table axis values
  set last [expr {[llength $axis] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $axis [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# comparison
set failures 0
set compared 0
set worst 0.0
set worst_line ""
set lines_out {}
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $reference] [dict keys $model]]]] {
  lassign $key name kind clock clock_edge edge
  if {![dict exists $model $key]} {
    lappend lines_out [format "model_ports: %s %s %s %s %s %s: no arc in the model, netlist %.1f ps FAIL" \
      $corner $name $kind $clock $clock_edge $edge [dict get $reference $key]]
    incr failures
    continue
  }
  if {![dict exists $reference $key]} {
    lappend lines_out [format "model_ports: %s %s %s %s %s %s: arc in the model, no path in the netlist FAIL" \
      $corner $name $kind $clock $clock_edge $edge]
    incr failures
    continue
  }
  set netlist_figure [dict get $reference $key]
  if {$kind eq "output"} {
    set load [lindex [dict get $constant $name] 1]
    set model_figure [model_delay [dict get $model $key] $load]
  } else {
    set model_figure [lindex [dict get $model $key] 0]
  }
  set difference [expr {$model_figure - $netlist_figure}]
  set verdict [expr {abs($difference) <= $tolerance_ps ? "ok" : "FAIL"}]
  set line [format "model_ports: %s %s %s %s %s %s: model %.1f ps, netlist %.1f ps, difference %+.1f ps" \
    $corner $name $kind $clock $clock_edge $edge $model_figure $netlist_figure $difference]
  if {$kind eq "output" && [dict exists $reference_min $key]} {
    append line [format ", earliest %.1f ps" [dict get $reference_min $key]]
  }
  append line " $verdict"
  lappend lines_out $line
  incr compared
  if {$verdict eq "FAIL"} {
    incr failures
  }
  if {abs($difference) >= abs($worst)} {
    set worst $difference
    set worst_line $line
  }
}

# every port must have an arc, or be constant or unloaded
foreach name $ports {
  if {[dict exists $constant $name] && ![string match "load *" [dict get $constant $name]]} {
    lappend lines_out "model_ports: $corner $name: [dict get $constant $name], no arc"
    continue
  }
  set found 0
  foreach key [dict keys $model] {
    if {[lindex $key 0] eq $name} {
      set found 1
      break
    }
  }
  if {!$found} {
    lappend lines_out "model_ports: $corner $name: no arc in the model or the netlist FAIL"
    incr failures
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines_out \n]
close $report
puts [join [lsearch -all -inline $lines_out *FAIL] \n]
puts [format "model_ports: %s %s, %d ports, %d arcs compared, worst difference %+.1f ps" \
  $corner $model_cell [llength $ports] $compared $worst]
puts "model_ports: worst $worst_line"
if {$failures || !$compared} {
  puts "model_ports: FAIL $corner $model_cell, $failures failures"
  exit 1
}
puts "model_ports: PASS $corner $model_cell, every arc within $tolerance_ps ps"
