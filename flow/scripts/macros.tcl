# helpers for the macro placement scripts: macros found by master, placed by their lower left corner
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }
}

# on the site and row grid of the core
proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}
}

proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  puts [format "macro %-40s %8.3f %8.3f %s" $name $x $y $orientation]
}

# the nearest place, in the directions given, where the macro's pins sit on the M4 tracks and
# halfway between two M5 tracks, with x on the site grid, there fixed; from a pin on an M5 track
# the router dropped vias whose M4 met the macro's own rails 0.048 um inside its edge
proc place_on_tracks {name x y orientation {x_direction 1} {y_direction 1}} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [core_box] core_left
  set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      break
    }
  }
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$orientation eq "MY"} {
    set pin_x [expr {[ord::dbu_to_microns [$master getWidth]] - $pin_x}]
  }

  lassign [track_pattern M4 y] origin pitch
  set steps [expr {($y + $pin_y - $origin) / $pitch}]
  set steps [expr {$y_direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set y [expr {round(($origin + $steps * $pitch - $pin_y) * 1000) / 1000.0}]

  lassign [track_pattern M5 x] origin pitch
  set x [expr {$x_direction > 0 ? [snap_up $x $core_left $site_width] : [snap_down $x $core_left $site_width]}]
  for {set k 0} {$k < 32} {incr k} {
    set trial [expr {$x + $x_direction * $k * $site_width}]
    set offset [expr {fmod($trial + $pin_x - $origin + 9.5 * $pitch, $pitch)}]
    if {$offset < $site_width / 16 || $pitch - $offset < $site_width / 16} {
      place_fixed $name $trial $y $orientation
      return [list $trial $y]
    }
  }
  error "no place for $name with its pins between the M5 tracks near $x"
}

proc track_pattern {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [ord::dbu_to_microns [lindex $lines 0]] [ord::dbu_to_microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
