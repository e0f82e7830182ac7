# hold buffers of the routed top by path class, as the flow's repair saw them: the top alone with
# the partitions' views at FF, in func with scan_en free, so that the shift paths are timed as well
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(STAGE_ODB)].spef
if {![file exists $spef]} {
  error "hold buffer classes: no parasitics beside $::env(STAGE_ODB)"
}
read_spef $spef
set_propagated_clock [all_clocks]

# hold buffers, named as the share check counts them
set hold_area {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match hold* [$inst getName]]} {
    dict set hold_area [$inst getName] \
      [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {![dict size $hold_area]} {
  error "hold buffer classes: no hold buffers in $::env(STAGE_ODB)"
}

# a path's class from its start and end; scan comes first, since a scan input path ends at SI
proc path_class {start end} {
  foreach {class start_pattern end_pattern} {
    scan_shift     {scan_in* scan_en u_*/scan_out*} {*/SI */SE scan_out* u_*/scan_in*}
    resets         {core_rst_n hresetn}           {u_*/rst_n *reset_sync*}
    trace_inputs   {trc_valid trc_data*}          {}
    trc_ready      {}                             {trc_ready}
    capture_out    {}                             {cap_t*}
    cap_tready     {cap_tready}                   {}
    ahb            {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready} {hreadyout hrdata* hresp irq}
    config_bus     {u_*/cfg_ack u_*/cfg_rdata*}   {u_*/cfg_*}
    lane_slots     {u_lane*/slot_credit}          {u_lane*/slot_*}
    lane_records   {u_lane*/rec_* u_merge/rec*}   {u_merge/rec* u_lane*/rec_*}
    merge_to_top   {u_merge/*}                    {}
  } {
    foreach pattern $start_pattern {
      if {[string match $pattern $start]} {
        return $class
      }
    }
    foreach pattern $end_pattern {
      if {[string match $pattern $end]} {
        return $class
      }
    }
  }
  return top_internal
}

set mean [mean_clock_arrival core_clk]
set classes {}
set paths {}
set buffer_paths {}
set unmatched 0
dict for {name area} $hold_area {
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    incr unmatched
    dict lappend classes unconstrained $name
    continue
  }
  set path_end [lindex $ends 0]
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end [get_full_name [$path pin]]
  set class [path_class $start $end]
  dict lappend classes $class $name
  lappend buffer_paths [list $name $class $start $end]
  if {[dict exists $paths $end]} {
    continue
  }

  # delay of the hold buffers on the path, from each one's input to its output
  set inserted 0.0
  set count 0
  set previous ""
  foreach point [$path_end points] {
    set pin [$point pin]
    set arrival [$point arrival]
    set pin_name [get_full_name $pin]
    if {$previous ne "" && [string match hold*/Y $pin_name]} {
      set inserted [expr {$inserted + $arrival - $previous}]
      incr count
    }
    set previous $arrival
  }

  # the launch register's early clock arrival; a partition's pin stands for its clock pin, and a
  # port for the reference register of its budget, whose -min is 0 at every port of the top
  set launch_text [format %.1f [sta::time_sta_ui [[lindex [$path_end points] 0] arrival]]]
  if {[regexp {^(u_lane[0-3]|u_merge)/} $start -> partition]} {
    set launch_text [format %.1f [get_property [get_pins $partition/core_clk] arrival_min_rise]]
  } elseif {[regexp {^(.*)/QN?$} $start -> register]} {
    set launch_text [format %.1f [get_property [get_pins $register/CLK] arrival_min_rise]]
  }
  dict set paths $end [list $class $start [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui $inserted] \
    $count $launch_text [sta::time_sta_ui [$path_end target_clk_delay]]]
}

set out [open $::env(CLASS_REPORT) w]
puts $out "[file tail $::env(STAGE_ODB)], func with scan_en free, FF, extracted wires; slacks without the flow's hold margin"
puts $out [format "mean core_clk arrival of the top's registers: %.1f ps" $mean]
set total_area [tcl::mathop::+ {*}[dict values $hold_area]]
puts $out [format "%-14s %7s %9s %7s" class cells um2 share]
foreach class [lsort [dict keys $classes]] {
  set area 0.0
  foreach name [dict get $classes $class] {
    set area [expr {$area + [dict get $hold_area $name]}]
  }
  puts $out [format "%-14s %7d %9.2f %6.1f%%" $class [llength [dict get $classes $class]] $area \
    [expr {100.0 * $area / $total_area}]]
}
puts $out [format "%-14s %7d %9.2f" all [dict size $hold_area] $total_area]

# the paths that needed the most delay in each class
puts $out "\nclass, endpoint, startpoint, hold slack ps, hold buffer delay ps, buffers, launch and capture clock ps"
foreach class [lsort [dict keys $classes]] {
  set rows {}
  dict for {end row} $paths {
    if {[lindex $row 0] eq $class} {
      lappend rows [list $end {*}$row]
    }
  }
  foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 4] {
    lassign $row end class start slack inserted count launch capture
    puts $out [format "%-13s %-52s %-40s %6.1f %6.1f %3d %7s %7.1f" $class $end $start $slack $inserted $count $launch $capture]
  }
}
close $out

# every buffer with its path, for a closer look
if {[info exists ::env(CLASS_BUFFERS)]} {
  set out [open $::env(CLASS_BUFFERS) w]
  foreach row $buffer_paths {
    puts $out [join $row " "]
  }
  close $out
}
if {$unmatched} {
  puts "hold buffer classes: $unmatched hold buffers lie on no constrained path"
}
