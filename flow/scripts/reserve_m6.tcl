# every third M6 track belongs to the top: an obstruction on each keeps the router off it, also with
# wrong-way jogs, and tracks under a strap or within spacing of one are left to the strap
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M6]
set die [$block getDieArea]
set pitch [$layer getPitch]
set half_width [expr {[$layer getWidth] / 2}]
set strap_spacing [ord::microns_to_dbu 0.072]

set own {}
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M6"} {
    foreach y [$grid getGridY] {
      dict set own $y 1
    }
  }
}
set first [lindex [lsort -integer [dict keys $own]] 0]

set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $layer} {
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
}

set reserved 0
set under_straps 0
for {set y [expr {$first % $pitch}]} {$y + $half_width <= [$die yMax]} {incr y $pitch} {
  if {[dict exists $own $y] || $y - $half_width < [$die yMin]} {
    continue
  }
  set low [expr {$y - $half_width}]
  set high [expr {$y + $half_width}]
  set clear 1
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$low < $strap_high + $strap_spacing && $strap_low - $strap_spacing < $high} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    incr under_straps
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] $low [$die xMax] $high
  incr reserved
}
puts "reserve m6: $reserved M6 tracks kept free for the top, $under_straps more under the straps"
