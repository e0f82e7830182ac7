# a partition's views for the top: the abstract once, and the timing model of one corner a session,
# from the constraints without driving cells
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SDC_FOR_VIEWS) 1
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[[ord::get_db_block] getNets] ne "" && [catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$name.lef
}
