source [file dirname [info script]]/htree_common.tcl

set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
if {[$block findNet htree_trunk] ne "NULL"} {
  error "htree: the design already holds an H-tree"
}

# partitions and channels
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tdu_lane" && [regexp {u_lane([0-3])$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  } elseif {$master eq "tdu_merge"} {
    set merge $inst
  }
}
foreach index {0 1 2 3} {
  set lane_box($index) [inst_box [dict get $lanes $index]]
}
set merge_box [inst_box $merge]
lassign [die_box] die_left die_bottom die_right die_top
set centre_x [expr {($die_left + $die_right) / 2.0}]
set centre_y [expr {($die_bottom + $die_top) / 2.0}]
set west_channel [list [lindex $lane_box(0) 2] [lindex $merge_box 0]]
set east_channel [list [lindex $merge_box 2] [lindex $lane_box(2) 0]]

# level-1 buffers in the channels at mid-height, at equal distance from the die centre
set half_split [expr {([tcl::mathop::+ {*}$east_channel] - [tcl::mathop::+ {*}$west_channel]) / 4.0}]
set level1_x(west) [expr {$centre_x - $half_split}]
set level1_x(east) [expr {$centre_x + $half_split}]
foreach side {west east} {
  lassign [set ${side}_channel] left right
  if {$level1_x($side) < $left + 1.0 || $level1_x($side) > $right - 1.0} {
    error "htree: the $side level-1 buffer at x = $level1_x($side) falls outside its channel ($left to $right)"
  }
}

# the root just below the merge, where the trunk starts north
set root_point [list $centre_x [expr {[lindex $merge_box 1] - 3.0}]]

# taps of the partitions: each lane's clock pin at mid-height of its inner edge, the merge's on its west edge
set taps {}
foreach index {0 1 2 3} {
  set side [expr {$index < 2 ? "west" : "east"}]
  dict set taps lane$index [list [[dict get $lanes $index] findITerm core_clk] $side]
}
dict set taps merge [list [$merge findITerm core_clk] west]

# level 2 halfway along the lanes' branches, so that the merge, beside its level-1 buffer,
# can take a branch of the same length, first down the channel and then back up to its pin
set rise_sum 0.0
foreach index {0 1 2 3} {
  lassign [iterm_point [lindex [dict get $taps lane$index] 0]] x y
  set rise_sum [expr {$rise_sum + abs($y - $centre_y)}]
}
set first_leg [expr {$rise_sum / 8.0}]
set second_leg 0.0
foreach index {0 1 2 3} {
  lassign [dict get $taps lane$index] iterm side
  lassign [iterm_point $iterm] x y
  set level2_y [expr {$y < $centre_y ? $centre_y - $first_leg : $centre_y + $first_leg}]
  set level2_point(lane$index) [list $level1_x($side) $level2_y]
  set second_leg [expr {$second_leg + abs($x - $level1_x($side)) + abs($y - $level2_y)}]
}
set second_leg [expr {$second_leg / 4.0}]
set level2_point(merge) [list $level1_x(west) [expr {$centre_y - $first_leg}]]

# the top's own registers, in groups by region, each fed by the nearer level-1 buffer
set regions [dict create \
  west [list $die_left [lindex $lane_box(0) 3] [lindex $lane_box(0) 2] [lindex $lane_box(1) 1]] \
  east [list [lindex $lane_box(2) 0] [lindex $lane_box(2) 3] $die_right [lindex $lane_box(3) 1]] \
  south_west [list [lindex $lane_box(0) 2] $die_bottom $centre_x [lindex $merge_box 1]] \
  south_east [list $centre_x $die_bottom [lindex $lane_box(2) 0] [lindex $merge_box 1]] \
  north_west [list [lindex $lane_box(1) 2] [lindex $merge_box 3] $centre_x $die_top] \
  north_east [list $centre_x [lindex $merge_box 3] [lindex $lane_box(3) 0] $die_top]]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    continue
  }
  lassign [iterm_point $iterm] x y
  set nearest ""
  dict for {region box} $regions {
    set distance [box_distance $box $x $y]
    if {$nearest eq "" || $distance < $least} {
      set nearest $region
      set least $distance
    }
  }
  dict lappend sinks $nearest $iterm
}

# a region with a handful of registers joins the nearest region on its side, since a tap of its
# own would need as many buffers to match the partitions as it has registers
set few 16
foreach region [dict keys $sinks] {
  set members [dict get $sinks $region]
  if {[llength $members] >= $few} {
    continue
  }
  set side [expr {[string match *west $region] ? "west" : "east"}]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $members {
    lassign [iterm_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set nearest ""
  dict for {other box} $regions {
    if {$other eq $region || ![dict exists $sinks $other] || ![string match *$side $other]} {
      continue
    }
    set distance [box_distance $box [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    if {$nearest eq "" || $distance < $least} {
      set nearest $other
      set least $distance
    }
  }
  if {$nearest ne ""} {
    dict lappend sinks $nearest {*}$members
    dict unset sinks $region
  }
}

# each group's level-2 buffer and tap lie on a straight line from its level-1 buffer, at the
# lanes' distances: out into the middle regions, and along the channels for the south and north
# groups, whose taps end where the channel meets their region
set heading {west {-1 0} east {1 0} south_west {0 -1} south_east {0 -1} north_west {0 1} north_east {0 1}}
set groups {}
dict for {region members} $sinks {
  set side [expr {[string match *west $region] ? "west" : "east"}]
  set gates {}
  set others {}
  foreach iterm $members {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    dict set groups $region [list $side $others [dict get $heading $region]]
  }

  # clock gates are taps themselves, moved to the end of a branch of their own: behind a tree of
  # their region's tap, a gate and its own tree came 50 ps after the region's other registers
  if {[llength $gates]} {
    dict set groups ${region}_gates [list $side $gates [dict get $heading $region]]
  }
}

# both level-1 buffers drive as many level-2 buffers: the larger group on the lighter side is
# split in two by x until they do
proc side_count {groups taps side} {
  set count 0
  dict for {name group} $groups {
    if {[lindex $group 0] eq $side} {
      incr count
    }
  }
  dict for {name tap} $taps {
    if {[lindex $tap 1] eq $side} {
      incr count
    }
  }
  return $count
}
while {[side_count $groups $taps west] != [side_count $groups $taps east]} {
  set lighter [expr {[side_count $groups $taps west] < [side_count $groups $taps east] ? "west" : "east"}]
  set largest ""
  dict for {region group} $groups {
    if {[lindex $group 0] eq $lighter && ($largest eq "" || [llength [lindex $group 1]] > $most)} {
      set largest $region
      set most [llength [lindex $group 1]]
    }
  }
  if {$largest eq "" || $most < 2} {
    break
  }
  lassign [dict get $groups $largest] side members direction
  set ordered [lsort -real -index 0 [lmap iterm $members { list [lindex [iterm_point $iterm] 0] $iterm }]]
  set half [expr {[llength $ordered] / 2}]
  set part 2
  while {[dict exists $groups ${largest}_$part]} {
    incr part
  }
  dict set groups $largest [list $side [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 1 }] $direction]
  dict set groups ${largest}_$part [list $side [lmap entry [lrange $ordered $half end] { lindex $entry 1 }] $direction]
}

dict for {region group} $groups {
  lassign $group side members direction
  lassign $direction step_x step_y
  set level2_point($region) [list [expr {$level1_x($side) + $step_x * $first_leg}] \
    [expr {$centre_y + $step_y * $first_leg}]]
  set tap_point($region) [clamp_point [list [expr {$level1_x($side) + $step_x * ($first_leg + $second_leg)}] \
    [expr {$centre_y + $step_y * ($first_leg + $second_leg)}]]]
}

# cells: root and level 1 of the H-tree's buffer, level 2 and the group taps likewise
set buffer $::env(HTREE_BUFFER)
set root [add_buffer htree_root $buffer {*}$root_point]
foreach side {west east} {
  set level1($side) [add_buffer htree_level1_$side $buffer $level1_x($side) $centre_y]
}

# nets: the port to the root, the trunk to both level-1 buffers
set clock_sinks [$clock_net getITerms]
foreach iterm $clock_sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net
set trunk [odb::dbNet_create $block htree_trunk]
[$root findITerm Y] connect $trunk
foreach side {west east} {
  [$level1($side) findITerm A] connect $trunk
  set level1_net($side) [odb::dbNet_create $block htree_$side]
  [$level1($side) findITerm Y] connect $level1_net($side)
}

# level 2 to the partitions' clock pins
dict for {name tap} $taps {
  lassign $tap iterm side
  set level2 [add_buffer htree_level2_$name $buffer {*}$level2_point($name)]
  [$level2 findITerm A] connect $level1_net($side)
  set branch [odb::dbNet_create $block htree_branch_$name]
  [$level2 findITerm Y] connect $branch
  $iterm connect $branch
}

# level 2 to the group taps, whose nets the tree builder takes on, and to the clock gates
set tree_nets {}
set ::htree_group_pins {}
set ::htree_gate_pins {}
set ::htree_gate_nets {}
dict for {region group} $groups {
  lassign $group side members
  set level2 [add_buffer htree_level2_$region $buffer {*}$level2_point($region)]
  [$level2 findITerm A] connect $level1_net($side)
  set branch [odb::dbNet_create $block htree_branch_$region]
  [$level2 findITerm Y] connect $branch
  if {[string match *_gates $region]} {
    lassign $tap_point($region) x y
    foreach iterm $members {
      $iterm connect $branch
      [$iterm getInst] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      lappend tree_nets {*}[gated_nets [$iterm getInst]]
      dict set ::htree_gate_pins [[$iterm getInst] getName] [registers_behind $iterm]
    }
  } else {
    set tap [add_buffer htree_tap_$region $buffer {*}$tap_point($region)]
    [$tap findITerm A] connect $branch
    set local [odb::dbNet_create $block clock_$region]
    [$tap findITerm Y] connect $local
    lappend tree_nets clock_$region
    foreach iterm $members {
      $iterm connect $local
    }
  }
  foreach iterm $members {
    dict lappend ::htree_group_pins $region {*}[registers_behind $iterm]
  }
}

# every pin that the port drove must hang on the tree now
set lost [lmap iterm $clock_sinks {
  expr {[$iterm getNet] eq "NULL" ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
if {[llength $lost]} {
  error "htree: [llength $lost] clock pins left on no net: [lrange $lost 0 9]"
}

# a clock gate's own cell is weak, so a buffer of the tree's family stands right after it, and the
# tree builder starts from that buffer's net: grown from the gate itself, a gated tree took four
# levels and 215 ps at SS, against three levels and 155 ps from the buffer
set gate_nets {}
foreach net_name [lsearch -all -inline -not -glob $tree_nets clock_*] {
  set gate [[[$block findNet $net_name] getFirstOutput] getInst]
  lassign [inst_box $gate] x y
  set drive [insert_buffer -net $net_name -buffer_cell $buffer -location [list $x $y] \
    -buffer_name clock_gate_drive -net_name clock_gated]
  lappend gate_nets [[[$drive findITerm Y] getNet] getName]
  dict set ::htree_gate_nets [$gate getName] [[[$drive findITerm Y] getNet] getName]
}
set tree_nets [concat [lsearch -all -inline -glob $tree_nets clock_*] $gate_nets]

# the tree builder grows the local trees below the taps, and the tree of hclk, and leaves the
# H-tree as it is; each local tree is built as short as it can be, since the groups are matched
# to the partitions afterwards
set ahb_net [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets [concat $tree_nets $ahb_net] -max_skew 15 -no_gate_clones -no_insertion_delay]
foreach inst [htree_insts] {
  set_dont_touch [$inst getName]
}
foreach net [htree_nets] {
  set_dont_touch [$net getName]
}

# build report: where the cells stand and how long the branches are on the placement
set report [open $::env(HTREE_REPORT) w]
puts $report [format "die %.3f x %.3f, centre %.3f %.3f" $die_right $die_top $centre_x $centre_y]
puts $report [format "channels west %.3f to %.3f, east %.3f to %.3f" {*}$west_channel {*}$east_channel]
puts $report [format "trunk %.3f um north, split %.3f um each way" \
  [expr {$centre_y - [lindex $root_point 1]}] $half_split]
puts $report [format "level 1 to level 2 %.3f um, level 2 to tap %.3f um" $first_leg $second_leg]
puts $report "\ncell                          x        y  tap                             branch um  sinks"
foreach name [concat [dict keys $taps] [dict keys $groups]] {
  lassign $level2_point($name) x y
  if {[dict exists $taps $name]} {
    set pin [lindex [dict get $taps $name] 0]
    lassign [iterm_point $pin] tap_x tap_y
    set tap_name [iterm_name $pin]
    set count 1
  } else {
    lassign $tap_point($name) tap_x tap_y
    set members [lindex [dict get $groups $name] 1]
    set tap_name [expr {[string match *_gates $name] ? [iterm_name [lindex $members 0]] : "htree_tap_$name/A"}]
    set count [llength $members]
  }
  puts $report [format "%-24s %8.3f %8.3f  %-30s %9.3f  %5d" htree_level2_$name $x $y $tap_name \
    [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $count]
}
close $report
puts "htree: [llength [htree_insts]] buffers, tree nets $tree_nets $ahb_net"
