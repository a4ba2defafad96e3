source checks/libraries.tcl
source flow/common/model_checks.tcl
source $platform/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set database $::env(VIEW_DATABASE)
set spef $::env(VIEW_SPEF)
set block_libraries [expr {[info exists ::env(VIEW_BLOCK_LIBS)] ? $::env(VIEW_BLOCK_LIBS) : {}}]
foreach file [concat [list $database $spef $::env(VIEW_SDC)] $block_libraries] {
  if {![file exists $file]} {
    error "corner: no $file"
  }
}

# one corner a session, or the fast model takes the slow corner's clock-to-output
foreach file [concat [cell_libraries $corner] $block_libraries] {
  read_liberty $file
}
read_db $database
set design [[ord::get_db_block] getName]
read_spef $spef

# write_timing_model counts an input's driving cell into that input's arcs and the clock port's into every arc,
# and adds the output load of the constraints to its clock-to-output tables, which already span the load. The
# constraints are therefore read without drivers and loads, and the parent brings its own.
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
# the tile's clock pin gets the edge that the top delivers, at which its own flow writes its models
if {$design eq "force_tile"} {
  source flow/force_tile/view_clock.tcl
  set_input_transition [dict get $clock_pin_transition [dict get {SS WC FF BC} $corner]] [get_ports core_clk]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# insertion of hardened blocks, the midpoint of their rising clock tree paths in ps
set block_insertion {}
foreach file $block_libraries {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell]} {
    error "corner: no cell in $file"
  }
  set paths {}
  foreach side {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> value]} {
      error "corner: no rising $side clock tree path in $file"
    }
    lappend paths $value
  }
  dict set block_insertion $cell $paths
}

# clock sinks
# Registers count at the midpoint of their early and late arrival, as the port budgets measure them. A hardened
# block's registers lie between its clock pin's arrival plus its least and its greatest clock tree path.
set macros [::clock_arrival::macros]
set sinks {}
dict for {clock pins} [::clock_arrival::latencies $macros] {
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    dict lappend sinks [list $clock registers] [list $time $time]
  }
}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {$cell ni $macros} continue
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    if {[dict exists $block_insertion $cell]} {
      lassign [dict get $block_insertion $cell] least greatest
      dict lappend sinks [list $clock $cell] [list [expr {$time + $least}] [expr {$time + $greatest}]]
    } else {
      dict lappend sinks [list $clock $cell] [list $time $time]
    }
  }
}
foreach cell [dict keys $block_insertion] {
  if {![llength [get_cells -quiet -hierarchical * -filter "ref_name == $cell"]]} {
    error "corner: no instance of $cell in $design"
  }
}

# clock insertion as an SDC fragment
set latency_file $::env(VIEW_LATENCY)
file mkdir [file dirname $latency_file]
set output [open $latency_file w]
foreach clock [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]] {
  if {![dict exists $sinks [list $clock registers]]} {
    error "corner: $clock reaches no register of $design"
  }
  set registers [lmap pair [dict get $sinks [list $clock registers]] {lindex $pair 0}]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $output [format "# %s at %s: mean %.1f ps over %d registers, from which the port budgets count" \
    $clock [string tolower $corner] $mean [llength $registers]]
  set least {}
  set greatest {}
  dict for {key pairs} $sinks {
    lassign $key name group
    if {$name ne $clock} continue
    set low [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
    set high [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
    puts $output [format "# %s %s: %d, %.1f to %.1f ps" $clock $group [llength $pairs] $low $high]
    lappend least $low
    lappend greatest $high
  }
  puts $output [format "set_clock_latency -min %.1f \[get_clocks %s\]" [tcl::mathfunc::min {*}$least] $clock]
  puts $output [format "set_clock_latency -max %.1f \[get_clocks %s\]" [tcl::mathfunc::max {*}$greatest] $clock]
}
close $output
puts "corner: $latency_file"

# timing model
if {[info exists ::env(VIEW_LIB)] && $::env(VIEW_LIB) ne ""} {
  set lib_file $::env(VIEW_LIB)
  write_timing_model -library_name [file rootname [file tail $lib_file]] -cell_name $design $lib_file
  # the model as written, without derates on its checks, for the model check's bad input
  if {[info exists ::env(VIEW_PLAIN_LIB)] && $::env(VIEW_PLAIN_LIB) ne ""} {
    file mkdir [file dirname $::env(VIEW_PLAIN_LIB)]
    file copy -force $lib_file $::env(VIEW_PLAIN_LIB)
  }
  set summary [derate_model_checks $lib_file]
  puts [format "corner: %s %d check arcs derated, setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps" \
    $corner [lindex $summary 0] {*}[lrange $summary 2 3] {*}[lrange $summary 5 6]]
  puts "corner: $lib_file"
}
