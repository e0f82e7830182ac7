# scan chains stitched by location after the first global placement, each segment ending at its scan_out
# SCAN_CHAINS names the chains of each clock domain, as {core_clk {0 1}}; chains never mix domains
set block [ord::get_db_block]
set stripe_height [ord::microns_to_dbu 5.0]

# the port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# serpentine through stripes of rows, west to east and back
proc serpentine {flops stripe_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set stripe [expr {$y / $stripe_height}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $y $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] { lindex $entry 3 }
}

# the clock gate in front of a clock pin, through buffers and inverters, or none
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by domain, and within it by clock gate where SCAN_GROUP_GATES is set
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gate ""
  if {[info exists ::env(SCAN_GROUP_GATES)] && $::env(SCAN_GROUP_GATES)} {
    set gate [clock_gate $clock_pin]
  }
  dict set domains [clock_port $clock_pin] $gate $inst 1
}
dict for {domain gates} $domains {
  if {![dict exists $::env(SCAN_CHAINS) $domain]} {
    set count [tcl::mathop::+ {*}[lmap flops [dict values $gates] { dict size $flops }]]
    error "scan stitch: $count scan flops on '$domain', which has no chains"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {domain chains} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $domain]} {
    error "scan stitch: no scan flop on $domain"
  }
  # flops behind one clock gate stay together, because each gate gets a branch of its own and a
  # scan hop between branches needs hold buffers for their skew and OCV
  set ordered {}
  foreach gate [lsort [dict keys [dict get $domains $domain]]] {
    lappend ordered {*}[serpentine [dict keys [dict get $domains $domain $gate]] $stripe_height]
  }
  set total [llength $ordered]
  set count [llength $chains]
  set position 0
  foreach chain $chains {
    set first [expr {$position * $total / $count}]
    set last [expr {($position + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # the segment follows what drives scan_out now: a hardened block's chain, or else scan_in
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    set driver [driver_of $net]
    # the net kept the port's name, which would join it to the port again in the written netlist
    if {$net ne "NULL"} {
      $scan_out disconnect
      $net rename "scan_chain_${chain}_in"
    }
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      if {$driver ne "NULL" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
      }
    }

    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
    }
    $scan_out connect $net

    puts $report "chain $chain $domain [llength $members]"
    foreach flop $members {
      puts $report "  [$flop getName]"
    }
    puts "scan stitch: chain $chain on $domain, [llength $members] flops"
    incr position
  }
}
close $report
