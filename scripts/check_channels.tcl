# widths of the top's plain channels, between each partition and its neighbour across the die in x
# where their spans in y overlap, against the specification's 12 um
read_db $::env(STAGE_ODB)
set limit 12.0

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]] [$inst getName]]
  }
}
if {[llength $blocks] < 2} {
  puts "CHECK FAIL channels: [llength $blocks] hardened partitions placed, so there is no channel"
  exit 1
}

# every pair of partitions that face each other in x with nothing between them
set widths {}
foreach block $blocks {
  lassign $block x_low x_high y_low y_high name
  foreach other $blocks {
    lassign $other other_x_low other_x_high other_y_low other_y_high other_name
    set overlap_low [expr {max($y_low, $other_y_low)}]
    set overlap_high [expr {min($y_high, $other_y_high)}]
    if {$other_x_low < $x_high || $overlap_low >= $overlap_high} {
      continue
    }
    set between 0
    foreach middle $blocks {
      lassign $middle middle_x_low middle_x_high middle_y_low middle_y_high
      if {$middle_x_low >= $x_high && $middle_x_high <= $other_x_low
          && $middle_y_low < $overlap_high && $middle_y_high > $overlap_low} {
        set between 1
      }
    }
    if {!$between} {
      set gap [expr {$other_x_low - $x_high}]
      lappend widths $gap
      puts [format "channel %s to %s: %.2f um" $name $other_name $gap]
    }
  }
}
if {$widths eq ""} {
  puts "CHECK FAIL channels: no two partitions face each other"
  exit 1
}

set widest [tcl::mathfunc::max {*}$widths]
puts [format "widest plain channel %.2f um (limit %.0f um)" $widest $limit]
if {$widest > $limit} {
  puts "CHECK FAIL channels"
  exit 1
}
puts "CHECK PASS channels"
