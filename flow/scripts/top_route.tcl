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
