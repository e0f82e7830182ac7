source [file dirname [info script]]/macros.tcl

lassign [core_box] core_left core_bottom core_right core_top
set site 0.054
set row 0.27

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

# stacked macros stand one row pitch apart, so each sits on the row grid
set step [expr {[snap_up [expr {$core_bottom + $height}] $core_bottom $row] - $core_bottom}]
set south $core_bottom
set north [snap_down [expr {$core_top - $height - $step}] $core_bottom $row]
set east [snap_down [expr {$core_right - $width}] $core_left $site]

# lanes 0 and 1 on the west edge, mirrored so that the pins face east into the merge
lassign [fifo_of 0] first second
place_fixed $first $core_left $south MY
place_fixed $second $core_left [expr {$south + $step}] MY
lassign [fifo_of 1] first second
place_fixed $first $core_left $north MY
place_fixed $second $core_left [expr {$north + $step}] MY

# lanes 2 and 3 on the east edge, pins facing west
lassign [fifo_of 2] first second
place_fixed $first $east $south R0
place_fixed $second $east [expr {$south + $step}] R0
lassign [fifo_of 3] first second
place_fixed $first $east $north R0
place_fixed $second $east [expr {$north + $step}] R0
