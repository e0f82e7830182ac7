# sourced at the end of a timing session, which sets mode, corner_name and session

# port groups of the partition instances
set port_groups {
  slots {u_lane*/slot_valid u_lane*/slot_data[*] u_lane*/slot_credit}
  records {u_lane*/rec_valid[*] u_lane*/rec_data[*] u_lane*/rec_hold u_lane*/rec_credit u_lane*/rec_flush}
  capture {u_merge/m_axis_* u_merge/evt_*}
  config {u_lane*/cfg_* u_merge/cfg_*}
  resets {u_lane*/rst_n u_merge/rst_n}
  scan {u_lane*/scan_in[*] u_lane*/scan_out[*] u_merge/scan_in[*] u_merge/scan_out[*]}
}

proc worst_slack {pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "--"
  }
  format %.1f $worst
}

# worst setup and hold slack through each group, inputs and outputs apart
set boundary [open $::env(BOUNDARY_REPORT) a]
foreach {group patterns} $port_groups {
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    error "boundary slack: no pin matches the $group group"
  }
  foreach direction {input output} {
    set side [get_pins -quiet $patterns -filter "direction == $direction"]
    if {[llength $side] == 0} {
      continue
    }
    puts $boundary [format "%-8s %-6s %-3s %-7s %-7s %3d pins  setup %8s  hold %8s" $session $mode $corner_name \
      $group [expr {$direction eq "input" ? "in" : "out"}] [llength $side] [worst_slack $side max] [worst_slack $side min]]
  }
}
close $boundary
