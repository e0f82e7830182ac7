foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the rails on M1 and M2 would hide the cells, and the top's M8 and M9 mesh its partitions, so only
# the straps of M5 to M7 are drawn
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M1 M2 M8 M9}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

set pixels 1200
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / double($pixels)}] $::env(IMAGE_FILE)
