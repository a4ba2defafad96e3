# Buffers whose names match the pattern on the clock path of a register, from the register up to the port.
proc clock_path_buffers {inst pattern} {
  set found {}
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {$driver_inst eq "NULL"} break
    set master [[$driver_inst getMaster] getName]
    if {[string match $pattern [$driver_inst getName]]} {
      lappend found [$driver_inst getName]
    }
    if {[string match ICG* $master]} {
      set iterm [$driver_inst findITerm CLK]
    } else {
      set iterm [$driver_inst findITerm A]
    }
  }
  return $found
}

# Takes a buffer out of its net, its loads moving to its input net.
proc remove_clock_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
