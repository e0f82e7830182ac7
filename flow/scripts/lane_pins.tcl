source [file dirname [info script]]/pins.tcl

lassign [die_box] die_left die_bottom die_right die_top

# every signal pin on the east edge, which faces the centre column
set clock_y [expr {($die_bottom + $die_top) / 2}]
place_pin -pin_name core_clk -layer M4 -location [list $die_right $clock_y] -force_to_die_boundary

# the merge faces both west lanes only over a band around their mid-height, the same band in the
# south lane as in the north one, so the record bus sits there, on either side of the clock; the
# input slot lies below it, nearer the input buffer and the window banks in the south row
set record_reach 8.0
pin_group right 3 9 {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
pin_group right 10 [expr {$clock_y - $record_reach - 2}] [concat slot_valid [bus slot_data 64] slot_credit]
pin_group right [expr {$clock_y - $record_reach}] [expr {$clock_y - 0.6}] \
  [concat [bus rec_valid 2] [lrange [bus rec_data 128] 0 63]]
pin_group right [expr {$clock_y + 0.6}] [expr {$clock_y + $record_reach}] \
  [concat [lrange [bus rec_data 128] 64 127] rec_credit rec_hold rec_flush]
pin_group right [expr {$clock_y + $record_reach + 2}] [expr {$die_top - 10}] \
  [concat cfg_req cfg_we [bus cfg_addr 10] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]

# soft blockage along the pin edge, up to the record band's top
# The record registers sit at the south edge beside the window banks, and placement lined their
# inverters and port buffers, with the input slot's buffers, against this edge below the record band,
# so every record wire rose in the last gcell columns. Keeping that strip clear spreads them west.
set core [[ord::get_db_block] getCoreArea]
set edge_strip [odb::dbBlockage_create [ord::get_db_block] \
  [expr {[$core xMax] - [ord::microns_to_dbu 3.0]}] [$core yMin] \
  [$core xMax] [ord::microns_to_dbu [expr {$clock_y + $record_reach}]]]
$edge_strip setSoft
