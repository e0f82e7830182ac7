# one level's netlist and parasitics for flat timing: those of its routed views, or the final
# netlist and its extracted SPEF, where the level has them, else a netlist and estimated wires
# written from its latest database; FLAT_FROM_<level> names another folder to take it from
set level $::env(FLAT_LEVEL)
set dir [file normalize build/$level]
if {[info exists ::env(FLAT_FROM_$level)]} {
  set dir [file normalize $::env(FLAT_FROM_$level)]
}
set out $::env(FLAT_DIR)

set stage ""
foreach candidate {6_final 5_route 4_cts 3_place} {
  if {[file exists $dir/$candidate.odb]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  error "flat inputs: $level has no database"
}

if {![info exists ::env(FLAT_FROM_$level)] && [file exists $dir/views/$level.v] && [file exists $dir/views/$level.spef]} {
  set netlist $dir/views/$level.v
  set parasitics $dir/views/$level.spef
  set kind "routed views, extracted"
} elseif {$stage eq "6_final" && [file exists $dir/6_final.v] && [file exists $dir/6_final.spef]} {
  set netlist $dir/6_final.v
  set parasitics $dir/6_final.spef
  set kind "routed, extracted"
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file tail [file dirname $lib]] ne "blocks"} {
      read_liberty $lib
    }
  }
  read_db $dir/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set netlist $out/$level.v
  set parasitics $out/$level.spef
  write_verilog $netlist
  if {$stage in {6_final 5_route}} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $parasitics
    set kind "routed, extracted here"
  } else {
    estimate_parasitics -placement -spef_file $parasitics
    set kind "$stage, wires estimated from the placement"
  }
}

set file [open $out/$level.source w]
puts $file [list $level $netlist $parasitics $kind]
close $file
