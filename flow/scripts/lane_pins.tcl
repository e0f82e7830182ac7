source [file dirname [info script]]/pins.tcl

lassign [die_box] die_left die_bottom die_right die_top

# every signal pin on the east edge, which faces the centre column; in the top, the
# merge faces y = 33 to 65 of both west lanes, so the record bus sits there around the clock
set clock_y [expr {($die_bottom + $die_top) / 2}]
place_pin -pin_name core_clk -layer M4 -location [list $die_right $clock_y] -force_to_die_boundary

pin_group right 3 9 {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
pin_group right 10 28 [concat cfg_req cfg_we [bus cfg_addr 10] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32]]
pin_group right 31 [expr {$clock_y - 0.6}] [concat [bus rec_valid 2] [lrange [bus rec_data 128] 0 63]]
pin_group right [expr {$clock_y + 0.6}] 67 [concat [lrange [bus rec_data 128] 64 127] rec_credit rec_hold rec_flush]
pin_group right 70 88 [concat slot_valid [bus slot_data 64] slot_credit]
