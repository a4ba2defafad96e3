source flow/srf_engine/settings.tcl

# The bump points in the sign-off configuration are a copy of those that power_sources.tcl derives from the
# grid, so a die or grid that moves them must stop the flow until the copy is renewed.
proc source_lines {file} {
    if {![file exists $file]} { error "power_check: no $file" }
    set channel [open $file]
    set lines {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^sources\.(VDD|VSS) = } $line]} { lappend lines $line }
    }
    close $channel
    return $lines
}

set configuration [expr {[info exists ::env(POWER_CHECK_CONFIGURATION)] ? $::env(POWER_CHECK_CONFIGURATION) : "signoff/srf_engine.toml"}]
set derived [source_lines $build/power_sources.toml]
set committed [source_lines $configuration]
if {[llength $derived] != 2} { error "power_check: $build/power_sources.toml has [llength $derived] source lines, expected 2" }
if {$derived ne $committed} {
    error "power_check: the bump points in $configuration differ from $build/power_sources.toml; copy them over"
}

set report [open $build/power_check.txt w]
puts $report "power_check: $configuration holds the bump points of $build/power_sources.toml"
close $report
