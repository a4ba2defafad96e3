set source $::env(CHECK_SOURCE)
set target $::env(CHECK_BAD)
read_db $source
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# a chain of twenty buffers between the clock and the fourth north tile
set tile NULL
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq {g_column[3].u_tile_north}} {
    set tile $inst
  }
}
if {$tile eq "NULL"} {
  error "clock_offset: no g_column\[3\].u_tile_north"
}
set pin [$tile findITerm core_clk]
set net [$pin getNet]
set box [$pin getBBox]
$pin disconnect
for {set index 0} {$index < 20} {incr index} {
  set buffer [odb::dbInst_create $block $master clock_offset_$index]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_offset_net_$index]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "clock_offset: 20 buffers ahead of [$tile getName]/core_clk"
write_db $target
