# a partition's ports on the edges that the floorplan gives them, and a global route of its
# repaired placement that leaves no gcell edge over its adjusted capacity
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set level [$block getName]
set faults {}

# the first rule that matches a port gives its edge
set targets {
  tdu_merge {{core_clk left} {rec0_* left} {rec1_* left} {rec2_* right} {rec3_* right} {m_axis_* right} {* bottom}}
  tdu_lane {{* right}}
}
if {![dict exists $targets $level]} {
  puts "CHECK FAIL pins and overflow: no targets for $level"
  exit 1
}

proc edge_of {box die} {
  set gaps [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

set die [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [edge_of [$bterm getBBox] $die]
  dict incr sides $edge
  foreach rule [dict get $targets $level] {
    lassign $rule pattern wanted
    if {[string match $pattern $name]} {
      if {$edge ne $wanted} {
        lappend faults "port $name on the $edge edge, not $wanted"
      }
      break
    }
  }
}
puts "ports by edge: $sides"

# a fresh global route with the flow's layers and adjustments; markers that the database keeps from
# the flow's own routes are dropped first, since the report would repeat them
source $::env(FASTROUTE_TCL)
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
set report $::env(REPORTS_DIR)/check_overflow.rpt
file delete $report
if {[catch {global_route -allow_congestion -congestion_report_file $report} message]} {
  lappend faults "global route: $message"
} else {
  set over 0
  if {[file exists $report]} {
    set handle [open $report]
    set over [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "global route: $over gcell edges over their adjusted capacity"
  if {$over} {
    lappend faults "$over gcell edges over their adjusted capacity, listed in $report"
  }
}

foreach fault $faults {
  puts "FAULT: $fault"
}
if {[llength $faults]} {
  puts "CHECK FAIL pins and overflow $level: [llength $faults] faults"
  exit 1
}
puts "CHECK PASS pins and overflow $level"
