source [file dirname [info script]]/htree_common.tcl

# the H-tree on M6 and M7 at twice the width and spacing, and its branches matched in length
set block [ord::get_db_block]
if {[$block findNonDefaultRule htree_rule] eq "NULL"} {
  create_ndr -name htree_rule -width {M6:M7 *2} -spacing {M6:M7 *2}
}
set nets [lmap net [htree_nets] { $net getName }]
foreach net $nets {
  assign_ndr -ndr htree_rule -net $net
}
set_net_routing -layers M6-M7 $nets
set_net_routing -match_length 1.0 [lsearch -all -inline $nets htree_branch_*]

# the repair after global routing takes setup and hold in one call: it is split here so that hold
# repair alone may take the HB delay cells, as after the clock tree, while the buffering before it
# keeps the common bar on them
if {[info commands repair_timing_both] eq "" && [info commands repair_timing_helper] ne ""} {
  rename repair_timing_helper repair_timing_both
  proc repair_timing_helper {args} {
    repair_timing_both -setup {*}$args
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    repair_timing_both -hold {*}$args
    set_dont_use $::env(HOLD_DELAY_CELLS)
  }
}
