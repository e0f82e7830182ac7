# placed timing in func at the slow corner, from the constraints as signed off, and a trial global route
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 0
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set file $::env(REPORT_FILE)
set out [open $file w]
puts $out "placed timing in func at the slow corner, ideal clocks, OCV and uncertainty of the constraints"
close $out

# cells by flavour, taps aside
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set out [open $file a]
puts $out "cells $cells: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL] ([format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]%)"
close $out

report_design_area >> $file
report_wns -digits 1 >> $file
report_tns -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $file
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
check_setup -verbose >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# congestion by a trial global route, not kept
source $::env(FASTROUTE_TCL)
utl::teeStringBegin
global_route -allow_congestion
set routed [utl::teeStringEnd]
set out [open $file a]
puts $out "\ntrial global route"
set over [lsearch -all -inline -regexp [split $routed \n] {GRT-9010}]
if {[llength $over]} {
  puts $out [join $over \n]
} else {
  puts $out "no gcell edge over its adjusted capacity"
}
close $out
