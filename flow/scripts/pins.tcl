# helpers for the pin scripts
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }
}

# a group of ports kept together and in order within a stretch of one edge
proc pin_group {edge from to ports} {
  set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
  set_io_pin_constraint -pin_names $ports -group -order
}
