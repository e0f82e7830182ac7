# the top's timing model at one corner a session, from the constraints without driving cells, and
# its abstract with the slow corner
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)

set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

set name [[ord::get_db_block] getName]
set suffix [dict get {slow ss typical tt fast ff} $corner]
write_timing_model -library_name ${name}_$suffix $::env(VIEWS_DIR)/${name}_$suffix.lib

# the top routes up to M7 and keeps M8 and M9 for its grid, so every layer it uses is blocked whole
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
