source [file dirname [info script]]/pins.tcl

lassign [die_box] die_left die_bottom die_right die_top
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]

# clocks and resets enter south at the centre, below the root of the H-tree
place_pin -pin_name core_clk -layer M5 -location [list $centre_x $die_bottom] -force_to_die_boundary
place_pin -pin_name hclk -layer M5 -location [list [expr {$centre_x - 20}] $die_bottom] -force_to_die_boundary

# trace input west and capture output east, in the middle regions between the lanes, where no
# partition blocks the lower layers; the buses need pins on every track of M4 and M6 there
set lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster tdu_lane] getHeight]]
set low [expr {$die_bottom + $lane_height + 0.5}]
set high [expr {$die_top - $lane_height - 0.5}]
set trace [concat trc_valid trc_ready [bus trc_data 256]]
set capture [concat cap_tvalid cap_tready [bus cap_tdata 256] [bus cap_tkeep 32] cap_tlast]
foreach {edge pins} [list left $trace right $capture] {
  set half [expr {[llength $pins] / 2}]
  pin_group $edge $low $high [lrange $pins 0 [expr {$half - 1}]]
  pin_group $edge $low $high [lrange $pins $half end]
}

# AHB-Lite, test, resets south
pin_group bottom [expr {$centre_x - 60}] [expr {$centre_x - 22}] \
  [concat hsel [bus haddr 16] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] hready \
    [bus hwdata 32] hreadyout [bus hrdata 32] hresp irq]
pin_group bottom [expr {$centre_x + 2}] [expr {$centre_x + 20}] \
  [concat core_rst_n hresetn scan_en test_mode [bus scan_in 9] [bus scan_out 9]]
