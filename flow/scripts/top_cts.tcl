source [file dirname [info script]]/htree_common.tcl

set block [ord::get_db_block]
if {"typical" ni $::env(CORNERS)} {
  error "htree: the taps are balanced at the typical corner, which this session has not loaded"
}
estimate_parasitics -placement
set report [open $::env(HTREE_REPORT) a]

proc tap_arrivals {taps} {
  set arrivals {}
  dict for {name pin} $taps {
    dict set arrivals $name [rise_arrival $pin typical]
  }
  return $arrivals
}

proc tap_spread {arrivals} {
  set values [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# balance the taps at TT by the size of their level-2 buffers, one step at a time: the tap
# farthest from the mean gets the next size towards it, and the step is kept only if the spread
# shrinks, since every size also loads its level-1 buffer
set sizes [lmap drive {4f 6f 8 10 12f 16f 24} { format BUFx%s_ASAP7_75t_L $drive }]
set taps [htree_taps]
set arrivals [tap_arrivals $taps]
puts $report [format "taps at TT before balancing: spread %.1f ps" [tap_spread $arrivals]]
set tried {}
for {set step 1} {$step <= 12 && [tap_spread $arrivals] > 4.0} {incr step} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst ""
  dict for {name arrival} $arrivals {
    if {$name ni $tried && ($worst eq "" || abs($arrival - $mean) > $farthest)} {
      set worst $name
      set farthest [expr {abs($arrival - $mean)}]
    }
  }
  if {$worst eq ""} {
    break
  }
  set level2 [$block findInst htree_level2_[lindex [split $worst .] 0]]
  set old_size [[$level2 getMaster] getName]
  set index [expr {[lsearch $sizes $old_size] + ([dict get $arrivals $worst] > $mean ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $sizes]} {
    lappend tried $worst
    continue
  }
  unset_dont_touch [$level2 getName]
  replace_cell [$level2 getName] [lindex $sizes $index]
  estimate_parasitics -placement
  set trial [tap_arrivals $taps]
  if {[tap_spread $trial] < [tap_spread $arrivals]} {
    set arrivals $trial
    set tried {}
    puts $report [format "  %-12s %s, spread %.1f ps" $worst [lindex $sizes $index] [tap_spread $arrivals]]
  } else {
    replace_cell [$level2 getName] $old_size
    estimate_parasitics -placement
    lappend tried $worst
  }
  set_dont_touch [$level2 getName]
}

# match the top's local trees to the partitions' own: a partition's registers are clocked between
# its tap plus the earliest and the latest tree delay in its view, and each group of the top's
# registers gets clock buffers after its tap until its mean arrival comes within half a buffer of
# the middle of that span, averaged over the partitions. The earliest delay in a view is that of
# an SRAM clock pin, which leads the partition's registers by HTREE_SRAM_LEAD.
set lead $::env(HTREE_SRAM_LEAD)
set view_dir [file dirname [lindex $::env(BLOCKS_VIEWS) 0]]
set arrivals [tap_arrivals $taps]
set sum 0.0
set tree_delay 0.0
foreach name {lane0 lane1 lane2 lane3 merge} {
  set pin [dict get $taps $name]
  set block_name [expr {$name eq "merge" ? "tdu_merge" : "tdu_lane"}]
  set latency [view_latency $view_dir/${block_name}_typical.lib [get_property [get_pins $pin] slew_max_rise]]
  set earliest [expr {min([dict get $latency min] + $lead, [dict get $latency max])}]
  set middle [expr {($earliest + [dict get $latency max]) / 2.0}]
  set tree_delay [expr {max($tree_delay, [dict get $latency max])}]
  set sum [expr {$sum + [dict get $arrivals $name] + $middle}]
  puts $report [format "%-6s tree delay at TT from its view: %.1f to %.1f ps" $name [dict get $latency min] [dict get $latency max]]
}
set target [expr {$sum / 5.0}]
puts $report [format "top registers aimed at %.1f ps" $target]

proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin typical]}]
  }
  expr {$sum / [llength $pins]}
}

# pads go after each group's tap buffer, and after the buffer behind each clock gate, whose tap is
# the gate itself; and only where the views carry a clock tree: a placed partition's view has none,
# and its clock pin stands for the whole unbuffered net, so there is nothing to match yet
set units {}
dict for {region registers} $::htree_group_pins {
  if {[$block findInst htree_tap_$region] ne "NULL"} {
    lappend units [list $region $registers clock_$region]
  }
}
dict for {gate registers} $::htree_gate_pins {
  lappend units [list $gate $registers [dict get $::htree_gate_nets $gate]]
}

# the groups that capture the trace input are aimed one pad early: their hold against the ports'
# minimum of 0 counts from the mean arrival of the top's registers and carries the OCV of two
# branches, while the 530 ps input budget leaves them over 250 ps of setup slack at SS
set early_groups {}
if {[info exists ::env(HTREE_EARLY_GROUPS)]} {
  set early_groups $::env(HTREE_EARLY_GROUPS)
}

foreach unit $units {
  lassign $unit name registers net_name
  lassign [inst_box [[[$block findNet $net_name] getFirstOutput] getInst]] x y
  set pad_name htree_pad_[regsub -all {[^A-Za-z0-9_]} $name _]
  set before [group_mean $registers]
  set lead [expr {$name in $early_groups ? 1 : 0}]
  set added 0
  set step 12.0
  while {$tree_delay > 0.0 && $added < 16} {
    set mean [group_mean $registers]
    if {$target - $lead * $step - $mean <= $step / 2.0} {
      break
    }
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    unset_dont_touch [$driver getName]
    set pad [insert_buffer -net $net_name -buffer_cell $::env(HTREE_BUFFER) \
      -location [list $x $y] -buffer_name $pad_name -net_name $pad_name]
    if {[string match htree_* [$driver getName]]} {
      set_dont_touch [$driver getName]
    }
    set_dont_touch [$pad getName]
    set net_name [[[$pad findITerm Y] getNet] getName]
    estimate_parasitics -placement
    set step [expr {[group_mean $registers] - $mean}]
    incr added
  }
  puts $report [format "group %-32s %5d registers, mean arrival %.1f ps, %d buffers added, now %.1f ps" \
    $name [llength $registers] $before $added [group_mean $registers]]
}

set arrivals [tap_arrivals $taps]
puts $report "\ntaps at TT after balancing"
dict for {name arrival} $arrivals {
  set level2 [$block findInst htree_level2_[lindex [split $name .] 0]]
  puts $report [format "  %-12s %-36s %8.1f ps  %s" $name [dict get $taps $name] $arrival [[$level2 getMaster] getName]]
}
puts $report [format "  spread %.1f ps" [tap_spread $arrivals]]
close $report

# the H-tree is made legal once, and then stays where it stands through the repairs
detailed_placement
foreach inst [htree_insts] {
  $inst setPlacementStatus FIRM
}
foreach net [htree_nets] {
  set_dont_touch [$net getName]
}

# budgets from the registers' mean arrival now that the tree stands, then repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup

# hold repair alone may take the HB delay cells: the common bar on weak cells stays for every other
# repair, where they would stand as slow repeaters on long wires
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose
