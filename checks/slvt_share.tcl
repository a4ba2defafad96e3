set database $::env(CHECK_DATABASE)
set limit $::env(CHECK_SLVT_LIMIT)
if {![file exists $database]} {
  error "slvt_share: no $database"
}
read_db $database
set block [ord::get_db_block]

# logic cells by flavour, without the hardened blocks, SRAMs and physical-only cells
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    error "slvt_share: no threshold flavour in [$master getName]"
  }
  dict incr counts $flavour
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  error "slvt_share: no logic cells in $database"
}

set share [expr {double([dict get $counts SL]) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share: %s %s, %d cells, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%, limit %.0f%%" $verdict \
  [$block getName] $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] \
  [expr {100 * $limit}]]
