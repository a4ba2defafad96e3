set source $::env(CHECK_SOURCE)
set netlist $::env(CHECK_NETLIST)
read_db $source
set block [ord::get_db_block]

# follow chain 2 from its scan input to its hundredth flop, through any scan buffer
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set count 1} {$count <= 100} {incr count} {
  set flop [next_flop $net]
  if {$flop eq ""} {
    error "scan_cut_chain: chain 2 ends after [expr {$count - 1}] flops"
  }
  set net [[$flop findITerm QN] getNet]
}

# the hundredth flop's scan input is left open
[$flop findITerm SI] disconnect
puts "scan_cut_chain: scan input of [$flop getName] left open"

set physical {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $netlist
