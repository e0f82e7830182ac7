set corner $::env(BUDGET_CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
set out $::env(BUDGET_DIR)
file mkdir $out

# kit cells and memories at this corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[file tail [file dirname $lib]] ne "blocks"} {
    read_liberty $lib
  }
}
if {[info commands read_lef] ne ""} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    if {[file tail [file dirname $lef]] ne "blocks"} {
      read_lef $lef
    }
  }
}

# every level's netlist and parasitics, as the flat inputs name them
set sources {}
foreach level {tdu_lane tdu_merge tdu_top} {
  set source $::env(FLAT_DIR)/$level.source
  if {![file readable $source]} {
    error "port budgets: $source is missing, so the flat inputs of $level were never written"
  }
  set file [open $source]
  lassign [read $file] name netlist parasitics kind
  close $file
  foreach path [list $netlist $parasitics] {
    if {![file readable $path] || [file size $path] == 0} {
      error "port budgets: $level has no readable [file tail $path] in [file dirname $path]"
    }
  }
  dict set sources $level [list $netlist $parasitics $kind]
  read_verilog $netlist
}
link_design -hier tdu_top

set copies {u_lane0 tdu_lane u_lane1 tdu_lane u_lane2 tdu_lane u_lane3 tdu_lane u_merge tdu_merge}
read_spef [lindex [dict get $sources tdu_top] 1]
dict for {copy level} $copies {
  read_spef -path $copy [lindex [dict get $sources $level] 1]
}

set ::env(SIGNOFF_MODE) func
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks core_clk] period]
# the partitions' own uncertainties: outside, inside and slack then add up as in a partition's port check
set setup_uncertainty 35.0
set hold_uncertainty 8.0

# reference per copy
# the register nearest the copy's mean clock arrival, midway between early and late, with the
# memories left out, as at_mean_arrival picks it in the partition's own session
set latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set copy [lindex [split $name /] 0]
  if {![dict exists $copies $copy] || [string match fake* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend latencies $copy [list [expr {($early + $late) / 2.0}] $early $late $name]
}
set references {}
dict for {copy level} $copies {
  if {![dict exists $latencies $copy]} {
    error "port budgets: no register of $copy is clocked by core_clk"
  }
  set registers [dict get $latencies $copy]
  set mean [expr {[tcl::mathop::+ {*}[lmap register $registers { lindex $register 0 }]] / [llength $registers]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 3 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $mean)}] {*}[lrange $register 1 end]
  }]]] 0]
  dict set references $copy [list $mean {*}[lrange $nearest 1 end]]
}

# port groups as the partitions' constraints arrange them, and what lies at their other end
set groups {
  tdu_lane {
    slot in top {slot_valid slot_data[*]}
    slot_credit out top {slot_credit}
    record out partition {rec_valid[*] rec_data[*] rec_hold}
    record_control in partition {rec_credit rec_flush}
    config_in in top {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    config_out out top {cfg_ack cfg_rdata[*]}
    reset in top {rst_n}
    scan_in in partition {scan_en test_mode scan_in[*]}
    scan_out out partition {scan_out[*]}
  }
  tdu_merge {
    rec0 in partition {rec0_valid[*] rec0_data[*] rec0_hold}
    rec0_control out partition {rec0_credit rec0_flush}
    rec1 in partition {rec1_valid[*] rec1_data[*] rec1_hold}
    rec1_control out partition {rec1_credit rec1_flush}
    rec2 in partition {rec2_valid[*] rec2_data[*] rec2_hold}
    rec2_control out partition {rec2_credit rec2_flush}
    rec3 in partition {rec3_valid[*] rec3_data[*] rec3_hold}
    rec3_control out partition {rec3_credit rec3_flush}
    capture out top {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast}
    capture_ready in top {m_axis_tready}
    config_in in top {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
    config_out out top {cfg_ack cfg_rdata[*] evt_error[*] evt_spec[*] evt_release evt_flush}
    reset in top {rst_n}
    scan_in in partition {scan_en test_mode scan_in[*]}
    scan_out out partition {scan_out[*]}
  }
}

# the leaf pins just inside a partition pin: the loads of an input, the driver of an output
proc boundary_pins {hier_pin copy direction} {
  set found {}
  set pins [[$hier_pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf] || ![string match $copy/* [get_full_name $pin]]} {
      continue
    }
    if {$direction eq "in" ? [$pin is_load] : [$pin is_driver]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# the wire delay from the driver to the farthest load of the net through a partition pin
proc crossing_delay {hier_pin} {
  set driver -Inf
  set load -Inf
  set pins [[$hier_pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[$pin is_driver]} {
      set driver $arrival
    } elseif {[$pin is_load]} {
      set load [expr {max($load, $arrival)}]
    }
  }
  $pins finish
  if {![finite $driver $load]} {
    return 0.0
  }
  return [expr {$load - $driver}]
}

proc finite {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return 0
    }
  }
  return 1
}

# outside and inside of every group in every copy
# inputs count the outside up to the first cell inside, outputs from the last cell inside, so the
# wire across the boundary is the outside's
set rows {}
set crossing_wire 0.0
dict for {copy level} $copies {
  lassign [dict get $references $copy] mean early late register
  foreach {group direction facing patterns} [dict get $groups $level] {
    set hier_pins [get_pins -quiet [lmap pattern $patterns { string cat $copy/ $pattern }]]
    if {![llength $hier_pins]} {
      error "port budgets: $copy has no pin of group $group ($patterns)"
    }
    set worst [dict create outside_max -Inf inside_max -Inf setup Inf outside_min Inf inside_min Inf hold Inf \
      setup_pin - hold_pin -]
    foreach hier_pin $hier_pins {
      set crossing_wire [expr {max($crossing_wire, [crossing_delay $hier_pin])}]
      foreach pin [boundary_pins $hier_pin $copy $direction] {
        foreach rf {rise fall} {
          set arrival [get_property $pin arrival_max_$rf]
          set slack [get_property $pin slack_max_$rf]
          if {[finite $arrival $slack]} {
            set required [expr {$arrival + $slack}]
            if {$direction eq "in"} {
              set outside [expr {$arrival - $late}]
              set inside [expr {$late + $period - $setup_uncertainty - $required}]
            } else {
              set outside [expr {$early + $period - $setup_uncertainty - $required}]
              set inside [expr {$arrival - $early}]
            }
            dict set worst outside_max [expr {max([dict get $worst outside_max], $outside)}]
            dict set worst inside_max [expr {max([dict get $worst inside_max], $inside)}]
            if {$slack < [dict get $worst setup]} {
              dict set worst setup $slack
              dict set worst setup_pin [get_full_name $hier_pin]
            }
          }

          set arrival [get_property $pin arrival_min_$rf]
          set slack [get_property $pin slack_min_$rf]
          if {[finite $arrival $slack]} {
            set required [expr {$arrival - $slack}]
            if {$direction eq "in"} {
              set outside [expr {$arrival - $early}]
              set inside [expr {$early + $hold_uncertainty - $required}]
            } else {
              set outside [expr {$late + $hold_uncertainty - $required}]
              set inside [expr {$arrival - $late}]
            }
            dict set worst outside_min [expr {min([dict get $worst outside_min], $outside)}]
            dict set worst inside_min [expr {min([dict get $worst inside_min], $inside)}]
            if {$slack < [dict get $worst hold]} {
              dict set worst hold $slack
              dict set worst hold_pin [get_full_name $hier_pin]
            }
          }
        }
      }
    }
    set figures [lmap key {outside_max inside_max setup outside_min inside_min hold} {
      set value [dict get $worst $key]
      expr {[finite $value] ? [format %.1f $value] : "-"}
    }]
    lappend rows [list $level $copy $group $direction [llength $hier_pins] {*}$figures \
      [dict get $worst setup_pin] [dict get $worst hold_pin]]
  }
}

# a timer that reads each copy's parasitics by -path but doesn't join them to the top's at the
# partition pins leaves every crossing net as bare pin loads, and the outside delays come out up to
# 100 ps short; stop rather than report those
if {$crossing_wire < 0.5} {
  error "port budgets: no net through a partition pin has any wire delay, so its parasitics were not joined at the pins"
}

# this corner's table
set report [open $out/budgets_$corner.txt w]
puts $report "port budgets from flat timing, func at $corner_name, core_clk period [format %.0f $period] ps"
dict for {level source} $sources {
  lassign $source netlist parasitics kind
  puts $report "  $level: $netlist, $parasitics ($kind)"
}
puts $report "outside counts from the reference register's clock arrival, late for input -max and output -min,"
puts $report "early for input -min and output -max; outside + inside + setup slack = period - $setup_uncertainty ps,"
puts $report "outside + inside - $hold_uncertainty ps = hold slack; all in ps, '-' where no path is timed\n"
puts $report [format "%-8s %-40s %8s %8s %8s" copy "reference register" "mean" "early" "late"]
dict for {copy reference} $references {
  lassign $reference mean early late register
  puts $report [format "%-8s %-40s %8.1f %8.1f %8.1f" $copy [string range $register [string length $copy/] end] \
    $mean $early $late]
}
puts $report ""
set row_format "%-9s %-7s %-15s %-3s %4s %8s %8s %8s %8s %8s %8s  %s  %s"
puts $report [format $row_format level copy group dir pins "out max" "in max" setup "out min" "in min" hold \
  "worst setup pin" "worst hold pin"]
foreach row $rows {
  puts $report [format $row_format {*}$row]
}
close $report

# both corners together, once the other corner's table is there
set other [dict get {slow fast fast slow} $corner]
if {[file exists $out/budgets_$other.txt]} {
  set measured {}
  foreach table_corner {slow fast} {
    set file [open $out/budgets_$table_corner.txt]
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] in {tdu_lane tdu_merge}} {
        dict set measured $table_corner [lrange $line 0 2] [lrange $line 3 10]
      }
    }
    close $file
  }

  set table [open $out/budgets.txt w]
  puts $table "port budgets from flat timing in func: outside and inside max and setup slack at SS,"
  puts $table "outside and inside min and hold slack at FF, in ps against each copy's mean clock arrival\n"
  set table_format "%-9s %-7s %-15s %-3s %12s %12s %10s %10s %10s %10s"
  puts $table [format $table_format level copy group dir "out max SS" "out min FF" "in max SS" "in min FF" \
    "setup SS" "hold FF"]
  set summary {}
  dict for {key slow} [dict get $measured slow] {
    lassign $key level copy group
    lassign $slow direction pins outside_max inside_max setup
    lassign [lrange [dict get $measured fast $key] 5 7] outside_min inside_min hold
    puts $table [format $table_format $level $copy $group $direction $outside_max $outside_min $inside_max $inside_min \
      $setup $hold]
    foreach figure {outside_max inside_max} {
      if {[set $figure] ne "-" && (![dict exists $summary $level $group $figure] || [set $figure] > [dict get $summary $level $group $figure])} {
        dict set summary $level $group $figure [set $figure]
      }
    }
    foreach figure {outside_min inside_min setup hold} {
      if {[set $figure] ne "-" && (![dict exists $summary $level $group $figure] || [set $figure] < [dict get $summary $level $group $figure])} {
        dict set summary $level $group $figure [set $figure]
      }
    }
    dict set summary $level $group direction $direction
  }

  # proposed budgets
  # the -max budget lies in the window that both sides meet, from the worst outside delay to the period
  # less the worst inside delay. The partition gets half of it, or a third where another partition sits
  # at the far end, since the two partitions' shares then come out of one path's slack and the top's
  # wires between them keep the last third. The -min budget stays 20 ps under the least outside delay
  # at FF, the tap arrival spread that the H-tree may show after the top is rebuilt, and is never negative.
  set hold_margin 20.0
  set outside_share {top 0.5 partition 0.667}
  set window_limit [expr {$period - $setup_uncertainty}]
  puts $table "\nworst over the copies, with the proposed budgets (outside -max and -min, inside = period - max)"
  set summary_format "%-9s %-15s %-3s %8s %8s %8s %8s %8s %8s   %6s %6s %6s  %s"
  puts $table [format $summary_format level group dir "out max" "out min" "in max" "in min" setup hold \
    "-max" "-min" inside note]
  set proposal {}
  dict for {level level_groups} $summary {
    foreach {group direction facing patterns} [dict get $groups $level] {
      set figures [dict get $level_groups $group]
      set values [lmap figure {outside_max outside_min inside_max inside_min setup hold} {
        expr {[dict exists $figures $figure] ? [dict get $figures $figure] : "-"}
      }]
      lassign $values outside_max outside_min inside_max inside_min setup hold
      set note {}
      if {$outside_max eq "-" || $inside_max eq "-"} {
        set max_budget [expr {$period / 2.0}]
        lappend note "no path timed in func, budget kept"
      } else {
        set low $outside_max
        set high [expr {$window_limit - $inside_max}]
        set split [expr {$low + [dict get $outside_share $facing] * ($high - $low)}]
        set max_budget [expr {5 * round($split / 5.0)}]
        if {$high < $low} {
          lappend note "no split meets both sides"
        } elseif {$max_budget < $low || $max_budget > $high} {
          set max_budget $split
        }
      }
      if {$outside_min eq "-"} {
        set min_budget 0
      } else {
        set min_budget [expr {max(0, min($max_budget, 5 * floor(($outside_min - $hold_margin) / 5.0)))}]
        if {$outside_min < 0} {
          lappend note "FF outside below 0, so -min 0 is optimistic"
        } elseif {$outside_min - $min_budget < $hold_margin} {
          lappend note "hold margin only [format %.0f [expr {$outside_min - $min_budget}]] ps"
        }
      }
      puts $table [format $summary_format $level $group $direction {*}$values \
        [format %.0f $max_budget] [format %.0f $min_budget] [format %.0f [expr {$period - $max_budget}]] [join $note ", "]]
      dict set proposal $level $group [list $direction $patterns $max_budget $min_budget $note]
    }
  }
  close $table

  # the proposal as constraint lines and sign-off entries
  set file [open $out/proposal.txt w]
  dict for {level level_groups} $proposal {
    puts $file "$level constraints, with the mode's budgets from a proc:\n"
    puts $file "proc port_budget {func_ps shift_ps} {\n  global mode\n  expr {\$mode eq \"shift\" ? \$shift_ps : \$func_ps}\n}"
    dict for {group entry} $level_groups {
      lassign $entry direction patterns max_budget min_budget note
      set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
      puts $file "\n# $group[expr {$note eq "" ? "" : ", [join $note {, }]"}]"
      puts $file "$command {*}\$outside -max \[port_budget [format %.0f $max_budget] 5000\] \[get_ports {$patterns}\]"
      puts $file "$command {*}\$outside -min \[port_budget [format %.0f $min_budget] 0\] \[get_ports {$patterns}\]"
    }
    puts $file "\n$level sign-off configuration, func entries:"
    dict for {group entry} $level_groups {
      lassign $entry direction patterns max_budget min_budget note
      set names [join [lmap pattern $patterns { format \"%s\" [string map {{[*]} *} $pattern] }] ", "]
      puts $file "\n\[\[timing.port\]\]\nname = \[$names\]\nmodes = \[\"func\"\]"
      puts $file "[expr {$direction eq "in" ? "input_ns" : "output_ns"}] = \[[format %.3f [expr {$min_budget / 1000.0}]], [format %.3f [expr {$max_budget / 1000.0}]]\]"
    }
    puts $file ""
  }
  close $file
}
