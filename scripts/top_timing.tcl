# the top alone in one mode at one corner, with the partitions' timing views, appended to a report:
# setup and hold, the worst paths, and the clock tree as the tree builder left it
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set corner_name [dict get {slow SS typical TT fast FF} $corner]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(STAGE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
set_propagated_clock [all_clocks]

set file $::env(REPORT_FILE)
set out [open $file a]
puts $out "\n[file tail $::env(STAGE_ODB)] in $mode at $corner_name, $wires, propagated clocks"
puts $out [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

# worst slack per partition port group, with the partitions' timing models
if {[info exists ::env(BOUNDARY_REPORT)]} {
  set session model
  source [file dirname [info script]]/boundary_slack.tcl
}
