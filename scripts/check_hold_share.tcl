# hold buffers' share of the standard cell area of a routed level, against the specification's 10%
read_db $::env(STAGE_ODB)
set limit 10.0

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2 of standard cells, %.2f%% (limit under %.0f%%)" \
  $hold_count $hold_area $cell_area $share $limit]
if {$share >= $limit} {
  puts "CHECK FAIL hold share"
  exit 1
}
puts "CHECK PASS hold share"
