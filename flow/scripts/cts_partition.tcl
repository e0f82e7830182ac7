# the SRAM clock gates hang on an early branch, so that each SRAM clock pin leads the registers
# by about 40 ps and its inputs need fewer hold buffers
set block [ord::get_db_block]
set ::sram_lead 40.0
set ::branch_cost_per_um 0.5

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# late arrival at the slow corner, over the registers' clock pins
proc register_mean_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend arrivals [arrival [$inst getName]/CLK]
    }
  }
  mean $arrivals
}

# every buffer output of the tree, from the clock port down
proc tree_outputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      lappend found $output
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[tree_outputs [$output getNet]]
      }
    }
  }
  return $found
}

# the wrapper's ICGx1 takes some 150 ps to drive an SRAM clock pin (25 fF), an ICGx4 a fifth of that
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach gate $::sram_gates {
  [$block findInst [lindex $gate 0]] swapMaster $strong_gate
}

# each gate's own delay to its SRAM pin, measured with the gate on the root
proc macro_clock_pin {gate_inst macro_name} {
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getInst] getName] eq $macro_name} {
      return "$macro_name/[[$iterm getMTerm] getName]"
    }
  }
}
set root [[$block findBTerm core_clk] getNet]
foreach gate $::sram_gates {
  [[$block findInst [lindex $gate 0]] findITerm CLK] connect $root
}
estimate_parasitics -placement
set gate_delays {}
foreach gate $::sram_gates {
  lassign $gate gate_name macro_name
  set gate_inst [$block findInst $gate_name]
  dict set gate_delays $gate_name \
    [expr {[arrival [macro_clock_pin $gate_inst $macro_name]] - [arrival $gate_name/CLK]}]
  [$gate_inst findITerm CLK] disconnect
}
estimate_parasitics -placement
set register_mean [register_mean_arrival]
puts [format "sram clocks: registers at %.1f ps" $register_mean]

# each gate on the branch that brings its SRAM pin nearest the lead, weighed against the wire to it
set branches [tree_outputs $root]
foreach gate $::sram_gates {
  lassign $gate gate_name macro_name
  set gate_inst [$block findInst $gate_name]
  lassign [$gate_inst getLocation] gate_x gate_y
  set target [expr {$register_mean - $::sram_lead - [dict get $gate_delays $gate_name]}]
  set best ""
  foreach output $branches {
    set driver [$output getInst]
    lassign [$driver getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    set cost [expr {abs([arrival [$driver getName]/Y] - $target) + $::branch_cost_per_um * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $output
      set best_cost $cost
    }
  }
  [$gate_inst findITerm CLK] connect [$best getNet]
}
estimate_parasitics -placement

set register_mean [register_mean_arrival]
foreach gate $::sram_gates {
  lassign $gate gate_name macro_name
  set gate_inst [$block findInst $gate_name]
  set pin [macro_clock_pin $gate_inst $macro_name]
  puts [format "sram clocks: %-44s on %-24s %6.1f ps ahead of the registers" \
    $pin [[[$gate_inst findITerm CLK] getNet] getName] [expr {$register_mean - [arrival $pin]}]]
}

source [file dirname [info script]]/scan_reorder.tcl

# port budgets count from the tree's mean arrival now, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
