source [file dirname [info script]]/pins.tcl

lassign [die_box] die_left die_bottom die_right die_top

proc record_bus {lane} {
  concat [bus rec${lane}_valid 2] [bus rec${lane}_data 128] rec${lane}_credit rec${lane}_hold rec${lane}_flush
}

# the clock at mid-height of the west edge, in the gap of the macro column, from the west level-1 buffer
set clock_y [expr {($die_bottom + $die_top) / 2}]
place_pin -pin_name core_clk -layer M4 -location [list $die_left $clock_y] -force_to_die_boundary

# each lane's record bus faces its lane's record pins across the channel, beside that lane's FIFO
set low 2
set high [expr {$die_top - 2}]
pin_group left $low 34 [record_bus 0]
pin_group left [expr {$high - 32}] $high [record_bus 1]
pin_group right $low 34 [record_bus 2]
pin_group right [expr {$high - 32}] $high [record_bus 3]

# the capture stream leaves east at mid-height, towards the east middle region
pin_group right [expr {$clock_y - 28}] [expr {$clock_y + 28}] \
  [concat m_axis_tvalid m_axis_tready [bus m_axis_tdata 256] [bus m_axis_tkeep 32] m_axis_tlast]

# configuration, events and test face the south region of the top
pin_group bottom 12 52 [concat rst_n scan_en test_mode [bus scan_in 2] [bus scan_out 2] \
  cfg_req cfg_we [bus cfg_addr 10] [bus cfg_wdata 32] cfg_ack [bus cfg_rdata 32] \
  [bus evt_error 4] [bus evt_spec 4] evt_release evt_flush]
