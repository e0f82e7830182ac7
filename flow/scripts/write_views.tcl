# a partition's views for the top: the abstract once, and the timing model of one corner a session,
# from the constraints without driving cells
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SDC_FOR_VIEWS) 1
set routed [file exists $::env(SPEF_FILE)]
set ::clock_tree_built $routed
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} elseif {[$block getNets] ne "" && [catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

set name [$block getName]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# the abstract blocks every layer that the partition uses, but the top's third of the M6 tracks:
# each obstruction that kept the router off one of them becomes a free band in the abstract, as wide
# as the top's wire and its spacing on both sides
set lef $::env(VIEWS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef
set layer [[ord::get_db_tech] findLayer M6]
set spacing [$layer getSpacing]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend bands [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
  }
}
set die [$block getDieArea]
set low [$die yMin]
set strips {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend strips [list $low $band_low]
  }
  set low $band_high
}
if {$low < [$die yMax]} {
  lappend strips [list $low [$die yMax]]
}

# a top wire that ends on a signal pin needs its end-of-line keep-out free of other metal, so each
# strip that a signal pin touches is cut back to 0.06 um past the pin's end; the cut takes the whole
# strip, since thinner pieces of obstruction beside the pin shut its access points
set reach [ord::microns_to_dbu 0.06]
set windows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
      }
    }
  }
}

set rects ""
foreach strip $strips {
  lassign $strip strip_low strip_high
  set spans {}
  foreach window $windows {
    lassign $window x_low x_high y_low y_high
    if {$y_low < $strip_high && $y_high > $strip_low} {
      lappend spans [list $x_low $x_high]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x_low x_high
    if {$x_low > $x} {
      append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns $x] [ord::dbu_to_microns $strip_low] \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $strip_high]]
    }
    set x [expr {max($x, $x_high)}]
  }
  if {$x < [$die xMax]} {
    append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns $x] [ord::dbu_to_microns $strip_low] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $strip_high]]
  }
}
set handle [open $lef]
set text [read $handle]
close $handle
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0 || ![regexp -indices -start $obstructions {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text span]} {
  error "write views: no M6 obstruction in $lef"
}
set text [string replace $text [lindex $span 0] [lindex $span 1] "\n    LAYER M6 ;\n$rects"]
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "write views: [llength $bands] M6 tracks left free for the top in the abstract, [llength $windows] pin windows"
