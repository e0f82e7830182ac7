# a partition's views for the top: the abstract once, and the timing model of one corner a session,
# from the constraints without driving cells
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]

set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 0
set ::env(SDC_FOR_VIEWS) 1
set routed [file exists $::env(SPEF_FILE)]
set ::clock_tree_built $routed
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} elseif {[$block getNets] ne "" && [catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

set name [$block getName]
file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# the abstract blocks every layer that the partition uses, but the top's third of the M6 tracks:
# each obstruction that kept the router off one of them becomes a free band in the abstract, as wide
# as the top's wire and its spacing on both sides
set lef $::env(VIEWS_DIR)/$name.lef
write_abstract_lef -bloat_occupied_layers $lef
set layer [[ord::get_db_tech] findLayer M6]
set spacing [$layer getSpacing]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend bands [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
  }
}
set die [$block getDieArea]
set low [$die yMin]
set strips {}
foreach band [lsort -integer -index 0 $bands] {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend strips [list $low $band_low]
  }
  set low $band_high
}
if {$low < [$die yMax]} {
  lappend strips [list $low [$die yMax]]
}

# drawn M6 metal, segments and via landings, by net
set metal {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [odb::dbWirePathShape_shape_get $shape]
      if {![$item isVia]} {
        if {[$item getTechLayer] eq $layer} {
          lappend metal [list $net [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
        }
        continue
      }
      set via [$item getTechVia]
      if {$via eq "NULL"} {
        set via [$item getVia]
      }
      lassign [$item getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend metal [list $net [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
        }
      }
    }
  }
}

# A top wire that ends on a signal pin would see an end-of-line keep-out there, but in the merged
# layout the partition's own wire runs on from the pin. Each pin therefore takes in the M6 metal of
# its net that joins it inside its strip, and the strip is cut back to 0.06 um past that metal's end.
# The cut takes the whole strip, since thinner pieces of obstruction beside the pin shut its access
# points, and the partition's wires of other nets inside a cut go back into the abstract as drawn,
# unless they already belong to the shape of another pin.
set reach [ord::microns_to_dbu 0.06]
set windows {}
set pin_rects [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_net [$bterm getNet]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x_low [$box xMin]
      set x_high [$box xMax]
      foreach strip $strips {
        lassign $strip strip_low strip_high
        if {[$box yMin] < $strip_high && [$box yMax] > $strip_low} {
          break
        }
      }
      set grown 1
      while {$grown} {
        set grown 0
        foreach item $metal {
          lassign $item net left bottom right top
          if {$net ne $pin_net || $bottom >= $strip_high || $top <= $strip_low} {
            continue
          }
          if {$right >= $x_low && $left <= $x_high && ($left < $x_low || $right > $x_high)} {
            set x_low [expr {min($x_low, $left)}]
            set x_high [expr {max($x_high, $right)}]
            set grown 1
          }
        }
      }
      set index 0
      foreach item $metal {
        lassign $item net left bottom right top
        if {$net eq $pin_net && $bottom < $strip_high && $top > $strip_low && $right >= $x_low && $left <= $x_high} {
          dict lappend pin_rects [$bterm getName] [format "        RECT  %s %s %s %s ;\n" \
            [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top]]
          set in_pin($index) 1
        }
        incr index
      }
      lappend windows [list [expr {$x_low - $reach}] [expr {$x_high + $reach}] [$box yMin] [$box yMax] $pin_net]
    }
  }
}

set rects ""
set kept 0
foreach strip $strips {
  lassign $strip strip_low strip_high
  set spans {}
  foreach window $windows {
    lassign $window x_low x_high y_low y_high pin_net
    if {$y_low >= $strip_high || $y_high <= $strip_low} {
      continue
    }
    lappend spans [list $x_low $x_high]
    set index -1
    foreach item $metal {
      incr index
      lassign $item net left bottom right top
      if {[info exists in_pin($index)] || $left >= $x_high || $right <= $x_low || $bottom >= $strip_high || $top <= $strip_low} {
        continue
      }
      append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns [expr {max($left, $x_low)}]] \
        [ord::dbu_to_microns [expr {max($bottom, $strip_low)}]] [ord::dbu_to_microns [expr {min($right, $x_high)}]] \
        [ord::dbu_to_microns [expr {min($top, $strip_high)}]]]
      incr kept
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x_low x_high
    if {$x_low > $x} {
      append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns $x] [ord::dbu_to_microns $strip_low] \
        [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $strip_high]]
    }
    set x [expr {max($x, $x_high)}]
  }
  if {$x < [$die xMax]} {
    append rects [format "     RECT  %s %s %s %s ;\n" [ord::dbu_to_microns $x] [ord::dbu_to_microns $strip_low] \
      [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $strip_high]]
  }
}
set handle [open $lef]
set text [read $handle]
close $handle
set obstructions [string first "\n  OBS\n" $text]
if {$obstructions < 0 || ![regexp -indices -start $obstructions {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $text span]} {
  error "write views: no M6 obstruction in $lef"
}
set text [string replace $text [lindex $span 0] [lindex $span 1] "\n    LAYER M6 ;\n$rects"]
dict for {name pieces} $pin_rects {
  set pin [string first "\n  PIN $name\n" $text]
  if {$pin < 0 || ![regexp -indices -start $pin {\n      LAYER M6 ;\n        RECT [^\n]*\n} $text span]} {
    error "write views: no M6 shape of pin $name in $lef"
  }
  set text [string replace $text [lindex $span 1] [lindex $span 1] "\n[join $pieces {}]"]
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "write views: [llength $bands] M6 tracks left free for the top in the abstract, [llength $windows] pin windows,\
  $kept pieces of drawn metal kept in them, [dict size $pin_rects] pins drawn with their own wire"
