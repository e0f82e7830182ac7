# helpers for the H-tree scripts

proc um {value} {
  ord::dbu_to_microns $value
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_box [$iterm getInst]] left bottom right top
    return [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]]
  }
  list [um $x] [um $y]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc box_distance {box x y} {
  lassign $box left bottom right top
  expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}
}

proc clamp_point {point} {
  lassign [die_box] left bottom right top
  lassign $point x y
  list [expr {min(max($x, $left + 2.0), $right - 2.0)}] [expr {min(max($y, $bottom + 2.0), $top - 2.0)}]
}

# a buffer centred on a point, on the nearest row and site; the detailed placer makes it legal
proc add_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "htree: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] > $x || [um [$box xMax]] < $x} {
      continue
    }
    set distance [expr {abs([um [$box yMin]] + [um [$box dy]] / 2.0 - $y)}]
    if {$best eq "" || $distance < $least} {
      set best $row
      set least $distance
    }
  }
  if {$best eq ""} {
    error "htree: no row under $name at $x $y"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set left [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}]
  set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# the clock nets behind a clock gate, and behind gates that it feeds
proc gated_nets {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return {}
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [list [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[gated_nets [$iterm getInst]]
    }
  }
  return $found
}

# the register clock pins that a clock sink stands for: itself, or those behind a clock gate
proc registers_behind {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list [iterm_name $iterm]]
  }
  set found {}
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} {
        lappend found {*}[registers_behind $load]
      }
    }
  }
  return $found
}

proc htree_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match htree_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc htree_nets {} {
  set block [ord::get_db_block]
  set found [list [[$block findBTerm core_clk] getNet]]
  foreach net [$block getNets] {
    if {[string match htree_* [$net getName]]} {
      lappend found $net
    }
  }
  return $found
}

# every tap: the load pins of the last nets of the H-tree, by branch, and a number where a branch
# feeds several clock gates
proc htree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match htree_branch_* [$net getName]]} {
      continue
    }
    set name [regsub {^htree_branch_} [$net getName] {}]
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
        dict set taps [expr {$count == 1 ? $name : "$name.$count"}] [iterm_name $iterm]
      }
    }
  }
  return $taps
}

# late arrival of the rising clock at a pin in one scene, from the timer's own report
proc rise_arrival {pin scene} {
  set args [list -digits 3]
  if {$scene ne ""} {
    lappend args -scene $scene
  }
  with_output_to_variable report [list report_arrival {*}$args $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "htree: no rising core_clk arrival at $pin"
  }
  return $late
}

# the clock tree delays inside a partition, earliest and latest register, as its Liberty view
# gives them for a rising clock of the given slew at its pin
proc view_latency {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "htree: no core_clk in $lib_file"
  }
  set pin_text [string range $text $start [string first {pin(} $text [expr {$start + 5}]]]
  set found {min 0.0 max 0.0}
  set arcs [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $pin_text]
  foreach {whole side template values} $arcs {
    set values [split $values ,]
    if {[llength $values] == 1} {
      dict set found $side [lindex $values 0]
      continue
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set last [expr {[llength $index] - 1}]
    for {set i 1} {$i < $last && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    dict set found $side [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  return $found
}
