# ECO 1 on the release's routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# release parasitics for every net that keeps its wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RELEASE_SPEF)
}

# the release's cells and nets, by name, since removed ones leave no handle behind
set release_status [dict create]
set release_masters [dict create]
foreach inst [$block getInsts] {
  dict set release_status [$inst getName] [$inst getPlacementStatus]
  dict set release_masters [$inst getName] [[$inst getMaster] getName]
}
set release_nets [dict create]
foreach net [$block getNets] {
  dict set release_nets [$net getName] 1
}

source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
global_route -start_incremental

# nets of the patch: a new net, an existing pin's net, or a port's net behind its port buffer
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $name/$pin has no net"
    }
    return $net
  }
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the release's chains pass through the register block, and its flip-flops share one scan enable
set block_flops {}
foreach inst [$block getInsts] {
  if {[string match u_core_regs.* [$inst getName]] && [$inst findITerm SE] ne "NULL"} {
    lappend block_flops $inst
  }
}
set scan_enable [[[lindex $block_flops 0] findITerm SE] getNet]

# the gate-level change
set new_cells {}
set new_flops {}
set rewired_nets {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line kind name master connections
  switch $kind {
    register {
      # a scan flip-flop of the drive and flavour that synthesis chose, under its register name
      regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour
      set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [string map {[ \\[ ] \\]} $name]]
      foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference]
      }
      [$inst findITerm SE] connect $scan_enable
      lappend new_cells $inst
      lappend new_flops $inst
    }
    gate {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [patch_net $reference]
      }
      lappend new_cells $inst
    }
    rewire {
      set iterm [[$block findInst $name] findITerm $master]
      lappend rewired_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $connections]
    }
    default {
      error "eco: unknown patch line $line"
    }
  }
}
close $patch
puts $report "patch: [llength $new_flops] registers, [expr {[llength $new_cells] - [llength $new_flops]}] gates"

# gates of the release left without a load
set removed {}
set swept 1
while {$swept} {
  set swept 0
  foreach name $rewired_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[$driver findITerm SE] ne "NULL" || [[$driver getMaster] isBlock] || [llength [$driver getITerms]] < 2} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend rewired_nets [[$iterm getNet] getName]
      }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set swept 1
  }
}
puts $report "removed gates: [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}

# each new cell at the mean place of the placed cells on its nets, new neighbours after three passes
set targets [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $targets $neighbour]} {
          lappend points [dict get $targets $neighbour]
        } elseif {[lsearch -exact $new_cells $neighbour] < 0} {
          lappend points [$neighbour getLocation]
        }
      }
    }
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set targets $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $targets $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# fillers in a box round the new cells make room for them; the rows are filled again after routing
set margin [expr {int($::env(ECO_FILL_MARGIN) * [$block getDbUnitsPerMicron])}]
set xs [lmap inst $new_cells { lindex [dict get $targets $inst] 0 }]
set ys [lmap inst $new_cells { lindex [dict get $targets $inst] 1 }]
set box [list [expr {int([tcl::mathfunc::min {*}$xs]) - $margin}] [expr {int([tcl::mathfunc::min {*}$ys]) - $margin}] \
  [expr {int([tcl::mathfunc::max {*}$xs]) + $margin}] [expr {int([tcl::mathfunc::max {*}$ys]) + $margin}]]
puts $report "fill box (dbu): $box"
set fillers_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    continue
  }
  set bounds [$inst getBBox]
  if {[$bounds xMax] <= [lindex $box 0] || [$bounds xMin] >= [lindex $box 2] ||
      [$bounds yMax] <= [lindex $box 1] || [$bounds yMin] >= [lindex $box 3]} {
    continue
  }
  odb::dbInst_destroy $inst
  incr fillers_removed
}
puts $report "fillers removed: $fillers_removed"

# new cells legalized round the release's; every release cell stays locked until the end, since
# repair moved two of them by a site while they were merely placed
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
check_placement -verbose

# clocks from the leaves that already clock the register block, nearest leaf buffer first, with a
# bound on the new loads of each leaf
set leaves [dict create]
foreach flop $block_flops {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves $net [$iterm getInst]
    }
  }
}
set leaf_loads [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 0
  dict for {net buffer} $leaves {
    if {[dict exists $leaf_loads $net] && [dict get $leaf_loads $net] >= $::env(ECO_LEAF_LOADS)} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_loads $best
  puts $report "clock: [$flop getName] on [$best getName]"
}

# scan: the new flip-flops go, nearest first, into the chain link between two flip-flops of the
# register block that lies nearest to them
set cx 0
set cy 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set cx [expr {$cx + $x / [llength $new_flops]}]
  set cy [expr {$cy + $y / [llength $new_flops]}]
}

# a chain that ends through the merge's chains is far longer than the others, so its links are left out
proc next_in_chain {net} {
  # through buffers and hold cells on the hop, to the next scan input or port
  set nets [list $net]
  for {set step 0} {$step < 8 && [llength $nets] > 0} {incr step} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list flop $inst]
        }
        if {[string match scan_in* $pin]} {
          return [list partition $inst [string map {scan_in scan_out} $pin]]
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}

proc chain_passes_merge {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set next [next_in_chain $net]
    switch [lindex $next 0] {
      flop {
        set net [[[lindex $next 1] findITerm QN] getNet]
      }
      partition {
        if {[string match u_merge* [[lindex $next 1] getName]]} {
          return 1
        }
        set net [[[lindex $next 1] findITerm [lindex $next 2]] getNet]
      }
      port {
        return 0
      }
      default {
        error "eco: the chain after [$flop getName] does not trace"
      }
    }
  }
  error "eco: the chain after [$flop getName] does not end"
}

set link ""
set link_distance 0
foreach flop $block_flops {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [lsearch -exact $block_flops $driver] >= 0 && ![chain_passes_merge $flop]} {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$link eq "" || $distance < $link_distance} {
        set link [list $driver $flop]
        set link_distance $distance
      }
    }
  }
}
lassign $link chain_from chain_to
set scan_net [[$chain_to findITerm SI] getNet]
lappend rewired_nets [$scan_net getName]
[$chain_to findITerm SI] disconnect
set remaining $new_flops
set previous $chain_from
while {[llength $remaining] > 0} {
  lassign [$previous getLocation] px py
  set nearest ""
  foreach flop $remaining {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  [$nearest findITerm SI] connect $scan_net
  set scan_net [[$nearest findITerm QN] getNet]
  set remaining [lsearch -all -inline -not -exact $remaining $nearest]
  set previous $nearest
  puts $report "scan: [$nearest getName] after [$chain_from getName]"
}
[$chain_to findITerm SI] connect $scan_net
puts $report "scan: chain link [$chain_from getName] to [$chain_to getName]"

# repair only on what the change touched: every release cell and untouched net stays as it is
set touched_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
}
foreach net [dict keys $leaves] {
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
}
foreach inst [$block getInsts] {
  if {[dict exists $release_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [dict exists $release_nets [$net getName]] && [lsearch -exact $touched_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_cell_moves -skip_gate_cloning -skip_placing_again
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp -skip_cell_moves -skip_placing_again
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
check_placement -verbose

# routing of every net whose pins changed or moved
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $release_status [[$iterm getInst] getName]]} {
      lappend routed_nets $net
      break
    }
  }
}
foreach name $rewired_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [lsearch -exact $routed_nets $net] < 0} {
    lappend routed_nets $net
  }
}
foreach net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets rerouted: [llength $routed_nets]"
foreach net $routed_nets {
  puts $report "  rerouted [$net getName]"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $release_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $release_status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# fill again, and every new cell on the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $release_masters $name] && [dict get $release_masters $name] ne [[$inst getMaster] getName]} {
    puts $report "resized $name [dict get $release_masters $name] to [[$inst getMaster] getName]"
    incr resized
  }
}
puts $report "release cells resized: $resized"
puts $report "cells after: [llength [$block getInsts]]"
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
