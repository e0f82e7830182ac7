source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/top_plan.tcl

# lanes 0 to 3 in the south-west, north-west, south-east and north-east corners, the east pair
# mirrored, and the merge at the centre between the two channels, above the root of the H-tree
proc lane {index} {
  foreach name [macros_of tdu_lane] {
    if {[string match "*u_lane$index" $name]} {
      return $name
    }
  }
  error "no lane $index"
}
set merge [lindex [macros_of tdu_merge] 0]
set plan [top_plan {*}[macro_size [lane 0]] {*}[macro_size $merge] $::env(CHANNEL_WIDTH) $::env(MIDDLE_HEIGHT)]

lassign [core_box] die_left die_bottom die_right die_top
if {abs($die_right - [dict get $plan width]) > 0.001 || abs($die_top - [dict get $plan height]) > 0.001} {
  error "the die is $die_right x $die_top, the partitions ask for [dict get $plan width] x [dict get $plan height]"
}

foreach index {0 1 2 3} {
  lassign [dict get $plan lane$index] x y orientation
  place_fixed [lane $index] [format %.3f $x] [format %.3f $y] $orientation
}
lassign [dict get $plan merge] x y orientation
place_fixed $merge [format %.3f $x] [format %.3f $y] $orientation

# the channels carry the record buses and the H-tree's level-1 and level-2 buffers: other cells keep out where they can
set block [ord::get_db_block]
foreach channel {west_channel east_channel} {
  lassign [dict get $plan $channel] left right
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $die_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $die_top]]
  $blockage setSoft
  puts [format "%s %.3f to %.3f, %.3f um" $channel $left $right [expr {$right - $left}]]
}

# rows along the die's south and north edges go, so that no rail of the grid hangs over the die's edge
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [ord::microns_to_dbu $die_bottom] || [$box yMax] >= [ord::microns_to_dbu $die_top]} {
    odb::dbRow_destroy $row
  }
}
