# the top's outline and partition origins, from the partitions' sizes and the stated widths:
# vertical channels of at most `channel` um beside the merge, and middle regions of at least
# `middle` um between the lane rows

# origins lie where the sites, rows and the M4 to M7 tracks meet, so that the partitions' tracks,
# and the M6 tracks they leave free, fall on the top's
set ::plan_x_grid 1.728
set ::plan_y_grid 8.64

proc plan_snap {value step mode} {
  set steps [expr {$value / $step}]
  switch $mode {
    up { set steps [expr {ceil($steps - 1e-6)}] }
    down { set steps [expr {floor($steps + 1e-6)}] }
    nearest { set steps [expr {round($steps)}] }
  }
  expr {round($steps) * $step}
}

proc top_plan {lane_width lane_height merge_width merge_height channel middle} {
  set x_grid $::plan_x_grid
  set y_grid $::plan_y_grid

  # the west channel is as wide as the grid allows, the east one as near to it as the grid allows
  set merge_left [plan_snap [expr {$lane_width + $channel}] $x_grid down]
  set west_channel [expr {$merge_left - $lane_width}]
  set east [plan_snap [expr {$merge_left + $merge_width + $west_channel}] $x_grid nearest]
  if {$east - $merge_left - $merge_width > $channel + 1e-6} {
    set east [expr {$east - $x_grid}]
  }
  set east_channel [expr {$east - $merge_left - $merge_width}]

  set north [plan_snap [expr {$lane_height + $middle}] $y_grid up]
  set width [expr {$east + $lane_width}]
  set height [expr {$north + $lane_height}]
  set merge_bottom [plan_snap [expr {($height - $merge_height) / 2.0}] $y_grid nearest]

  foreach {name value} [list west $west_channel east $east_channel] {
    if {$value <= 0} {
      error "the $name channel is $value um wide: the partitions do not fit beside the merge"
    }
  }
  if {$merge_bottom < $middle || $height - $merge_bottom - $merge_height < $middle} {
    error "the merge ($merge_height um) leaves less than $middle um for the south or north region"
  }

  dict create width $width height $height \
    lane0 [list 0 0 R0] lane1 [list 0 $north R0] lane2 [list $east 0 MY] lane3 [list $east $north MY] \
    merge [list $merge_left $merge_bottom R0] \
    west_channel [list $lane_width $merge_left] east_channel [list [expr {$merge_left + $merge_width}] $east]
}

# a block's size from its LEF
proc lef_size {lef_file} {
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE in $lef_file"
  }
  list $width $height
}

# from make: tclsh top_plan.tcl LANE_LEF MERGE_LEF CHANNEL MIDDLE prints the die area
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
  lassign $::argv lane_lef merge_lef channel middle
  set plan [top_plan {*}[lef_size $lane_lef] {*}[lef_size $merge_lef] $channel $middle]
  puts [format "0 0 %.3f %.3f" [dict get $plan width] [dict get $plan height]]
}
