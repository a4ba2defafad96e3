proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

proc clock_port {clock} {
  get_full_name [lindex [$clock sources] 0]
}

# setup and hold of one input port against each clock edge, as write_timing_model defines them
# setup: the latest data delay from the port less the capture clock's latency, plus the setup time
# hold: the capture clock's latency less the earliest data delay, plus the hold time
proc input_check_figures {port} {
  set name [get_full_name $port]
  set figures {}
  foreach edge {rise fall} {
    foreach {side kind} {max setup min hold} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set target [$path_end target_clk_edge]
        if {$target eq "NULL" || $target eq ""} continue
        set start [[$path_end path] start_path]
        set delay [picoseconds [expr {[$path_end data_arrival_time] - [$start arrival]}]]
        set latency [picoseconds [$path_end target_clk_delay]]
        set margin [picoseconds [$path_end margin]]
        set figure [expr {$kind eq "setup" ? $delay - $latency + $margin : $latency - $delay + $margin}]
        set key [list $name $kind [clock_port [$target clock]] [expr {[$target transition] eq "^" ? "rise" : "fall"}] $edge]
        if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
          dict set figures $key $figure
        }
      }
    }
  }
  return $figures
}

# write_timing_model leaves the derates out of its setup and hold arcs, and a parent's delay derates cannot reach
# a check arc. Each such arc of the model is therefore moved by what the derates add to its figure in this
# session. The derates are removed on the way, so this runs last.
proc derate_model_checks {lib_file} {
  set clock_ports [lmap clock [all_clocks] {clock_port $clock}]
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set derated {}
  foreach port $inputs {
    set derated [dict merge $derated [input_check_figures $port]]
  }
  unset_timing_derate
  set plain {}
  foreach port $inputs {
    set plain [dict merge $plain [input_check_figures $port]]
  }

  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set related ""
  set type ""
  set table ""
  set moved 0
  set extremes {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> pin]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"(\S+)"\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(\s*scalar\s*\)\s*\{} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*values\s*\(\s*")([-0-9.eE+]+)("\s*\)\s*;.*)$} $line -> head value tail]} {
      if {![regexp {^(setup|hold)_(rising|falling)$} $type -> kind clock_edge]} {
        error "derate_model_checks: $lib_file: constraint under timing type $type"
      }
      set key [list $pin $kind $related [dict get {rising rise falling fall} $clock_edge] $table]
      if {![dict exists $derated $key] || ![dict exists $plain $key]} {
        error "derate_model_checks: $lib_file: no path for the arc $key"
      }
      set shift [expr {[dict get $derated $key] - [dict get $plain $key]}]
      set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
      incr moved
      dict lappend extremes $kind $shift
      set table ""
    } elseif {[regexp {^\s*(rise|fall)_constraint} $line]} {
      error "derate_model_checks: $lib_file: constraint table not scalar: [string trim $line]"
    }
    lappend output $line
  }
  if {!$moved} {
    error "derate_model_checks: $lib_file has no setup or hold arc"
  }
  set channel [open $lib_file.partial w]
  puts -nonewline $channel [join $output \n]
  close $channel
  file rename -force $lib_file.partial $lib_file
  set summary [list $moved]
  foreach kind {setup hold} {
    set shifts [expr {[dict exists $extremes $kind] ? [dict get $extremes $kind] : {0}}]
    lappend summary $kind [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]
  }
  return $summary
}
