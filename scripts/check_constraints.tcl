# the constraints of one mode on a placed database: every name matches, and every endpoint is timed
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)

set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SCAN_ENABLE_FREE) 0
set faults {}

utl::teeStringBegin
if {[catch {read_sdc $::env(SDC_SOURCE)} message]} {
  lappend faults "read_sdc: $message"
}
foreach line [split [utl::teeStringEnd] \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    lappend faults $line
  }
}

utl::teeStringBegin
check_setup -verbose
foreach line [split [utl::teeStringEnd] \n] {
  if {[string match Warning:* $line]} {
    lappend faults $line
  }
}

foreach fault $faults {
  puts "FAULT $mode: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL constraints $mode: [llength $faults] faults"
  exit 1
}
puts "CHECK PASS constraints $mode"
