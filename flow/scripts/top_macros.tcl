source [file dirname [info script]]/macros.tcl

lassign [core_box] core_left core_bottom core_right core_top
set channel $::env(CHANNEL_WIDTH)
set middle $::env(MIDDLE_HEIGHT)

# origins where the sites and rows meet the common pitch of the M4 to M7 tracks, so that the
# partitions' tracks, and the M6 tracks they leave free, fall on the top's
set x_grid 1.728
set y_grid 8.64

proc lane {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tdu_lane" && [string match "*u_lane$index" [$inst getName]]} {
      return [$inst getName]
    }
  }
  error "no lane $index"
}

# lanes 0 to 3 in the south-west, north-west, south-east and north-east corners; the east pair mirrored
lassign [macro_size [lane 0]] lane_width lane_height
set merge [lindex [macros_of tdu_merge] 0]
lassign [macro_size $merge] merge_width merge_height
set north [snap_up [expr {$core_bottom + $lane_height + $middle}] $core_bottom $y_grid]
set merge_left [snap_down [expr {$core_left + $lane_width + $channel}] $core_left $x_grid]
set east [snap_down [expr {$merge_left + $merge_width + $channel}] $core_left $x_grid]
if {abs($east + $lane_width - $core_right) > 0.01 || abs($north + $lane_height - $core_top) > 0.01} {
  error "the die does not fit the partitions: the east lanes end at [expr {$east + $lane_width}], the north lanes at [expr {$north + $lane_height}]"
}
place_fixed [lane 0] $core_left $core_bottom R0
place_fixed [lane 1] $core_left $north R0
place_fixed [lane 2] $east $core_bottom MY
place_fixed [lane 3] $east $north MY

# the merge at the centre, between the two channels, above the root of the H-tree
set merge_bottom [snap_down [expr {($core_bottom + $core_top - $merge_height + $y_grid) / 2}] $core_bottom $y_grid]
place_fixed $merge $merge_left $merge_bottom R0

# the channels carry the record buses and the level-1 clock buffers: other cells keep out where they can
set block [ord::get_db_block]
foreach left [list [expr {$core_left + $lane_width}] [expr {$merge_left + $merge_width}]] {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu [expr {$left + $channel}]] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
}
