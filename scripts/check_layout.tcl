# a placed partition held to the floorplan and scan targets of the specification, with its supplies joined
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set level [$block getName]
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

proc um {value} {
  ord::dbu_to_microns $value
}

# targets: utilization (cells, taps and macros over the core, routed), port edges, macro edges, scan chains by clock
set targets {
  tdu_lane {
    utilization 54.0
    edges {{core_clk right mid} {* right}}
    macro_edges {left bottom}
    chains {core_clk 2}
  }
  tdu_merge {
    utilization 52.0
    edges {{core_clk left mid} {rec0_* left} {rec1_* left} {rec2_* right} {rec3_* right} {m_axis_* right}}
    macro_edges {left right}
    chains {core_clk 2}
    column_gap 15.0
  }
}
if {![dict exists $targets $level]} {
  puts "CHECK FAIL layout: no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set top_layer M6
set halo 2.0
set pin_clearance 10.0

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.1f%% routed)" $utilization [dict get $target utilization]]
if {$utilization > [dict get $target utilization]} {
  fault [format "utilization %.1f%% over %.1f%%" $utilization [dict get $target utilization]]
}

# port edges
proc edge_of {box die} {
  set gaps [list \
    left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
    bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $least} {
      set best $edge
      set least $gap
    }
  }
  return $best
}
set placed_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    fault "port $name is not placed"
    continue
  }
  incr placed_ports
  foreach rule [dict get $target edges] {
    lassign $rule pattern edge where
    if {![string match $pattern $name]} {
      continue
    }
    if {[edge_of $box $die] ne $edge} {
      fault "port $name on the [edge_of $box $die] edge, not $edge"
    }
    if {$where eq "mid"} {
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs([um [expr {$centre - $middle}]]) > 1.0} {
        fault "port $name not at mid-height: [um $centre] um"
      }
    }
    break
  }
}
puts "ports placed: $placed_ports"

# macros: on an outer edge, pins facing in, on the grid, apart, with rows kept out of their halo
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name leaves the core"
  }
  lassign [$macro getLocation] x y
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fault "macro $name is off the site grid"
  }
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch} {
      fault "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
  set touching {}
  foreach edge {left right bottom top} gap [list \
      [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {[um $gap] < 1.0} {
      lappend touching $edge
    }
  }
  if {![llength [lmap edge $touching { expr {$edge in [dict get $target macro_edges] ? $edge : [continue]} }]]} {
    fault "macro $name is not on the [join [dict get $target macro_edges] { or }] edge of the core"
  }

  # the pins of these macros are on one side: the one they face is where they lie in the placed box
  set signal_box ""
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set signal_box [$iterm getBBox]
      break
    }
  }
  set pin_edge [edge_of $signal_box $box]
  set room [dict get [list \
      left [expr {[$box xMin] - [$core xMin]}] right [expr {[$core xMax] - [$box xMax]}] \
      bottom [expr {[$box yMin] - [$core yMin]}] top [expr {[$core yMax] - [$box yMax]}]] $pin_edge]
  if {[um $room] < $pin_clearance} {
    fault "macro $name faces its pins to the $pin_edge edge of the core, [um $room] um away"
  }
  puts [format "macro %-36s %-4s at %8.3f %8.3f, pins face %s" $name [$macro getOrient] [um $x] [um $y] $pin_edge]

}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}
set halo_dbu [ord::microns_to_dbu [expr {$halo - 0.01}]]
foreach row [$block getRows] {
  set r [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$r xMin] < [$m xMax] + $halo_dbu && [$m xMin] - $halo_dbu < [$r xMax] &&
        [$r yMin] < [$m yMax] + $halo_dbu && [$m yMin] - $halo_dbu < [$r yMax]} {
      fault "row [$row getName] enters the halo of [$macro getName]"
    }
  }
}

# each macro column split at mid-height for the buses
if {[dict exists $target column_gap]} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach side {left right} {
    set column [lmap macro $macros { expr {[edge_of [$macro getBBox] $core] eq $side ? $macro : [continue]} }]
    set below [$core yMin]
    set above [$core yMax]
    foreach macro $column {
      set m [$macro getBBox]
      if {[$m yMax] <= $middle} {
        set below [expr {max($below, [$m yMax])}]
      } elseif {[$m yMin] >= $middle} {
        set above [expr {min($above, [$m yMin])}]
      } else {
        fault "macro [$macro getName] crosses mid-height"
      }
    }
    set gap [um [expr {$above - $below}]]
    puts [format "%s column gap at mid-height %.1f um" $side $gap]
    if {$gap < [dict get $target column_gap] - 1.0} {
      fault [format "%s column gap %.1f um, under %.1f" $side $gap [dict get $target column_gap]]
    }
  }
}

# routing layers: nothing above M6, every third M6 track left to the top, supply pins on M6
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    fault "tracks on [$layer getName], above $top_layer"
  }
  if {[$layer getName] eq $top_layer} {
    set tracks [llength [$grid getGridY]]
    set full [expr {int([um [$die dy]] / [um [$layer getPitch]])}]
    puts [format "%s tracks %d of %d" $top_layer $tracks $full]
    if {$tracks > 0.68 * $full} {
      fault "$top_layer has $tracks of $full tracks, more than two thirds"
    }
  }
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fault "the flow routes up to $::env(MAX_ROUTING_LAYER), not $top_layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
foreach supply {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $supply] getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne $top_layer} {
    fault "$supply pins on [lsort -unique $layers], not $top_layer"
  }
}

# supplies: every supply pin on a net of its kind, and each net's grid joined to its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# cells that global placement left off the rows can't reach the rails yet: then the grid and the macros are checked
set grid_args [expr {$::env(CHECK_STAGE) eq "global" ? "-floorplanning" : ""}]
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply {*}$grid_args} message]} {
    fault "grid of $supply: $message"
  }
}

# scan chains, traced from each scan_in through buffers, one clock domain each
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the scan inputs and the scan_out port that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
set chain_count {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set domains {}
  set length 0
  set end ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $chain: [llength $loads] scan loads after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    incr length
    dict set domains [clock_port [$load findITerm CLK]] 1
    set net [[$load findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    fault "chain $chain ends at '$end', not scan_out\[$chain\]"
  }
  if {[dict size $domains] != 1} {
    fault "chain $chain mixes clocks [dict keys $domains]"
  }
  dict incr chain_count [lindex [dict keys $domains] 0]
  incr chained $length
  puts "chain $chain: $length flops on [dict keys $domains]"
}
if {$chained != $scan_flops} {
  fault "$chained of $scan_flops scan flops are on chains"
}
dict for {clock count} [dict get $target chains] {
  if {![dict exists $chain_count $clock] || [dict get $chain_count $clock] != $count} {
    fault "[expr {[dict exists $chain_count $clock] ? [dict get $chain_count $clock] : 0}] chains on $clock, not $count"
  }
}

foreach text $faults {
  puts "FAULT: $text"
}
if {[llength $faults]} {
  puts "CHECK FAIL layout $level: [llength $faults] faults"
  exit 1
}
puts "CHECK PASS layout $level"
