source [file dirname [info script]]/macros.tcl

lassign [core_box] core_left core_bottom core_right core_top

# a lane's FIFO is two macros, found by the lane's instance; each column holds two FIFOs
# with a gap at mid-height, where the buses reach the edge pins
proc fifo_of {lane} {
  set found {}
  foreach name [macros_of fakeregfile_128x64] {
    if {[string first "g_lane\[$lane\]" [string map {\\ {}} $name]] >= 0} {
      lappend found $name
    }
  }
  return $found
}
lassign [macro_size [lindex [fifo_of 0] 0]] width height

# each FIFO's two macros stand on each other, the south FIFO up from the core's bottom, the north
# one down from its top; the macro height is a whole number of M4 pitches, so both stay on the tracks
proc column {south_lane north_lane x orientation x_direction} {
  global core_bottom core_top height
  lassign [fifo_of $south_lane] first second
  lassign [place_on_tracks $first $x $core_bottom $orientation $x_direction] x y
  place_on_tracks $second $x [expr {$y + $height}] $orientation
  lassign [fifo_of $north_lane] first second
  lassign [place_on_tracks $second $x [expr {$core_top - $height}] $orientation 1 -1] x y
  place_on_tracks $first $x [expr {$y - $height}] $orientation 1 -1
}

# lanes 0 and 1 on the west edge, mirrored so that the pins face east into the merge
column 0 1 $core_left MY 1

# lanes 2 and 3 on the east edge, pins facing west
column 2 3 [expr {$core_right - $width}] R0 -1
