# routed timing of a level in one mode at one corner, on the extracted parasitics, with the clock
# tree's latency and the SRAM clock pins' lead over the registers
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set file $::env(REPORT_FILE)
set out [open $file a]
puts $out "\n==== $mode at the $corner corner"
close $out

report_worst_slack -max -digits 1 >> $file
report_tns -max -digits 1 >> $file
report_worst_slack -min -digits 1 >> $file
report_tns -min -digits 1 >> $file
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_clock_latency -digits 1 >> $file

# SRAM clock pins against the registers' mean arrival, clock gates aside
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
set registers {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[sta::is_clock $pin] && [get_name $cell] ni $macros && ![string match ICG* [get_property $cell ref_name]]} {
    lappend registers [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set out [open $file a]
puts $out [format "registers: %d clock pins, mean late arrival %.1f, from %.1f to %.1f" \
  [llength $registers] $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [$iterm isInputSignal] && [sta::is_clock $pin]} {
      set arrival [get_property $pin arrival_max_rise]
      puts $out [format "SRAM clock %-48s %.1f, %.1f ahead of the registers" \
        [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
    }
  }
}
close $out
