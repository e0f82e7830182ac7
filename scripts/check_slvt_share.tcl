# SLVT cells' share of the standard cells of a routed level, against the specification's 25%
read_db $::env(STAGE_ODB)
set limit 25.0

set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "flavours of %d cells: LVT %d, RVT %d, SLVT %d, %.1f%% (limit %.0f%%)" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "CHECK FAIL slvt share"
  exit 1
}
puts "CHECK PASS slvt share"
