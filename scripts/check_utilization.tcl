# routed utilization of a partition, standard cells, taps and macros over the core, against the
# specification's target; the sign-off figure of the same layout is printed beside it once there is one
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set level [$block getName]
set targets {tdu_lane 54.0 tdu_merge 52.0}
set tolerance 1.0
if {![dict exists $targets $level]} {
  puts "CHECK FAIL utilization: no target for $level"
  exit 1
}
set target [dict get $targets $level]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]

set signoff "none yet"
set report $::env(SIGNOFF_REPORT)
if {[file exists $report]} {
  set handle [open $report]
  if {[regexp {"utilisation_pct":\s*([0-9.eE+-]+)} [read $handle] -> figure]} {
    set signoff [format "%.1f%%" $figure]
  }
  close $handle
}
puts [format "utilization of %s: %.1f um2 over %.1f um2 of core, %.1f%% (target %.0f%%, sign-off figure %s)" \
  $level $area $core_area $utilization $target $signoff]
if {abs($utilization - $target) > $tolerance} {
  puts [format "CHECK FAIL utilization: %.1f%% is more than %.0f point from %.0f%%" $utilization $tolerance $target]
  exit 1
}
puts "CHECK PASS utilization"
