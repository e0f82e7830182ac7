# one level's constraints resolved in one mode. Each port budget refers to the register nearest the
# mean clock arrival at the slow corner, so the routed tree and its parasitics are read first.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(SDC_FILE)
