source checks/libraries.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
set report_file $::env(CHECK_REPORT)
set tile_master force_tile
foreach name {CHECK_TOP_NETLIST CHECK_TILE_NETLIST CHECK_TOP_SPEF CHECK_TILE_SPEF} {
  if {![file exists $::env($name)]} {
    error "hierarchy_timing: no $::env($name)"
  }
}
if {$corner ni {SS FF} || $mode ni {func shift} || $clocks ni {propagated ideal}} {
  error "hierarchy_timing: corner $corner, mode $mode, clocks $clocks"
}

# both levels' netlists, flat below the top
foreach file [cell_libraries $corner] {
  read_liberty $file
}
read_verilog $::env(CHECK_TILE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design srf_engine

# the top's parasitics, then the tile's for every instance
set tiles [get_cells * -filter "ref_name == $tile_master"]
if {[llength $tiles] == 0} {
  error "hierarchy_timing: no $tile_master in $::env(CHECK_TOP_NETLIST)"
}
read_spef $::env(CHECK_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
}

# constraints, with ideal clocks for a placed stage, which has no tree
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc constraints/srf_engine.$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

set lines [list "hierarchy_timing: corner $corner mode $mode clocks $clocks tiles [llength $tiles]"]

# worst path of a search as slack and endpoint, or none
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

proc owner {pin_name} {
  global tile_names
  set first [lindex [split $pin_name /] 0]
  return [expr {$first in $tile_names ? $first : "top"}]
}

# whole design
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach {side label} {max setup min hold} {
  set found [worst $side]
  if {$found eq "none"} {
    error "hierarchy_timing: no $label path"
  }
  lappend lines "$label worst [lindex $found 0] [lindex $found 1]"
}

# tile to tile hops: each tile's west inputs, its east inputs, and the first column's results into the top
set hops {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set groups [list west [get_pins $name/src_in*] west [get_pins $name/res_out_ready] west [get_pins $name/scan_in*]]
  lappend groups east [get_pins $name/res_in*]
  lappend groups out [get_pins $name/res_out*]
  foreach {side label} {max setup min hold} {
    set found_paths 0
    foreach {edge pins} $groups {
      set found [worst $side -through $pins]
      if {$found eq "none"} continue
      lassign $found slack endpoint startpoint
      set from [owner $startpoint]
      set to [owner $endpoint]
      if {$from eq $to} continue
      set key "$label [string map {\\ ""} "$from $to"]"
      if {![dict exists $hops $key] || $slack < [dict get $hops $key]} {
        dict set hops $key $slack
      }
      incr found_paths
    }
    if {$found_paths == 0} {
      error "hierarchy_timing: no $label path into or out of $name"
    }
  }
}
dict for {key slack} $hops {
  lappend lines "hop $key $slack"
}

proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex out_edge_iterator]
  set edge ""
  while {[$iterator has_next]} {
    set arc_set [$iterator next]
    if {[$arc_set role] in {"Reg Clk to Q" setup hold}} {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
    }
  }
  $iterator finish
  if {$edge ni {rise fall}} {
    puts "hierarchy_timing: no clock to output or check arc at [get_full_name $pin]"
    error "hierarchy_timing: a register without an active clock edge"
  }
  return $edge
}

# clock arrival at the active edge of every compute-domain register, tiles and SRAMs included
set period [get_property [get_clocks core_clk] period]
set registers 0
set earliest {}
set latest {}
set region_count {}
set region_earliest {}
set region_latest {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set edge [active_edge $pin]
  # a register that no clock reaches is counted below
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  set latency [expr {$arrival - ($edge eq "fall" ? $period / 2 : 0)}]
  incr registers
  set region [owner [get_full_name $pin]]
  dict incr region_count $region
  if {![dict exists $region_earliest $region] || $latency < [dict get $region_earliest $region]} {
    dict set region_earliest $region $latency
  }
  if {![dict exists $region_latest $region] || $latency > [dict get $region_latest $region]} {
    dict set region_latest $region $latency
  }
  if {$earliest eq {} || $latency < [lindex $earliest 0]} {
    set earliest [list $latency [get_full_name $pin]]
  }
  if {$latest eq {} || $latency > [lindex $latest 0]} {
    set latest [list $latency [get_full_name $pin]]
  }
}
if {$registers == 0} {
  error "hierarchy_timing: no compute-domain register with a clock arrival"
}

dict for {region count} $region_count {
  lappend lines [format "arrival %s registers %d earliest %.1f latest %.1f" [string map {\\ ""} $region] $count \
    [dict get $region_earliest $region] [dict get $region_latest $region]]
}
lappend lines [format "skew core_clk registers %d spread %.1f earliest %.1f %s latest %.1f %s" $registers \
  [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 0] [string map {\\ ""} [lindex $earliest 1]] \
  [lindex $latest 0] [string map {\\ ""} [lindex $latest 1]]]

# Registers that no clock reaches at their active edge are untimed. In shift a clock gate whose test enable is
# held at 1 passes no rising edge in OpenSTA, so a constraint that holds it there leaves every register behind the
# gates untimed.
set unclocked 0
set first_unclocked ""
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_[active_edge $pin]]
  if {$arrival in {"" INF -INF}} {
    if {$unclocked == 0} {
      set first_unclocked [string map {\\ ""} [get_full_name $pin]]
    }
    incr unclocked
  }
}
lappend lines "unclocked registers $unclocked first [expr {$unclocked ? $first_unclocked : "none"}]"
lappend lines "hierarchy_timing: done"

set report [open $report_file.partial w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
file rename -force $report_file.partial $report_file
