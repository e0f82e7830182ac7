source [file dirname [info script]]/../scripts/picture_layout.tcl

# the change of ECO 1 beside the register block: its new cells highlighted among the placed cells,
# with wires and fill left out
set insts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match eco1_* $name] || [regexp {^u_core_regs\.(stall_limit|run_count|run_fired|(event_q|irq_status|irq_enable|reg_select)\[10\])} $name]} {
    lappend insts $inst
  }
}
puts "picture: [llength $insts] cells of the ECO"

set xs {}
set ys {}
foreach inst $insts {
  set box [$inst getBBox]
  lappend xs [um [$box xMin]] [um [$box xMax]]
  lappend ys [um [$box yMin]] [um [$box yMax]]
}
set picture_area [list [expr {[tcl::mathfunc::min {*}$xs] - 8}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - 8)}] \
  [expr {[tcl::mathfunc::max {*}$xs] + 8}] [expr {[tcl::mathfunc::max {*}$ys] + 8}]]
set microns_per_pixel [expr {max([lindex $picture_area 2] - [lindex $picture_area 0], [lindex $picture_area 3] - [lindex $picture_area 1]) / double($::env(PICTURE_PIXELS))}]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach inst $insts {
  select -type Inst -name [$inst getName] -highlight 0
}
gui::add_label [expr {[lindex $picture_area 0] + 0.5}] [expr {[lindex $picture_area 3] - 0.5}] \
  "tdu_top after ECO 1: its [llength $insts] cells highlighted" "top left" white 14
save_picture
