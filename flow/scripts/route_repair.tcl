# nets that the detailed route left with violations, and their places
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set stream [open $drc_report r]
set violations [read $stream]
close $stream

set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ROUTE_REPAIR_MARGIN) * $dbu)}]
set boxes {}
foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $violations] {
  lappend boxes [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
    [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
}
puts "route repair: [llength $boxes] violations in $drc_report"

# Rerouting the offending net alone gives it the same pin access again, so every signal net
# with wire within the margin of a violation is routed again with it, from an incremental global
# route. The report of the first pass stays as it is, and the second writes its own.
proc near_box {wire boxes} {
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return 0
  }
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
      set shape [odb::dbShape]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

set repair_nets {}
if {[llength $boxes] > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[near_box [$net getWire] $boxes]} {
      lappend repair_nets $net
    }
  }
}

if {[llength $repair_nets] > 0} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  foreach net $repair_nets {
    puts "route repair: [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_repair.log {*}$::arguments
}
