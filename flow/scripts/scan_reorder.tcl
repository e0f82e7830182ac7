# the chains are stitched again once the tree stands, so that neighbours on a chain share a clock
# leaf wherever they can; shift paths between leaves would otherwise need hold buffers
set block [ord::get_db_block]
set stripe_height [ord::microns_to_dbu 10.0]
set group_stripe_height [ord::microns_to_dbu 2.0]

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# the scan inputs that a net reaches directly or through repeaters, and the way in to scan_out: the
# input of the repeater that drives the port, since the repeaters ahead of it can also feed logic
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $iterm]
    } elseif {[is_repeater $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        foreach load [chain_loads $next] {
          if {[lindex $load 0] eq "out" && [lindex $load 2] eq ""} {
            set load [list out [lindex $load 1] $iterm]
          }
          lappend found $load
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list out [$bterm getName] ""]
    }
  }
  return $found
}

# each chain as it stands: the net that feeds its first flop, its flops, and the pin or port that leads to scan_out
set chains {}
set flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set head ""
  set tail ""
  set members {}
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain branches or ends after [llength $members] flops, at [$net getName]: [lmap load $loads { list [lindex $load 0] [expr {[lindex $load 0] eq "out" ? [lindex $load 1] : [[lindex $load 1] getName]}] }]"
    }
    lassign [lindex $loads 0] kind object iterm
    if {$kind eq "out"} {
      set tail [expr {$iterm eq "" ? [$block findBTerm $object] : $iterm}]
      break
    }
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
  dict set chains $chain [list $head $tail [llength $members]]
  lappend flops {*}$members
}

# flops by clock leaf, leaves in a serpentine by their centre, flops in a serpentine within a leaf
proc serpentine {items stripe_height} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set stripe [expr {$y / $stripe_height}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set leaves {}
foreach flop $flops {
  dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
}
set centres {}
dict for {leaf members} $leaves {
  set x 0
  set y 0
  foreach flop $members {
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
}
set ordered {}
foreach centre [serpentine $centres $stripe_height] {
  set members [lmap flop [dict get $leaves [lindex $centre 2]] { list {*}[$flop getLocation] $flop }]
  foreach member [serpentine $members $group_stripe_height] {
    lappend ordered [lindex $member 2]
  }
}

# take the old links off, then stitch the chains in order with their old lengths
foreach flop $ordered {
  [$flop findITerm SI] disconnect
}
set position 0
set crossings 0
dict for {chain links} $chains {
  lassign $links head tail length
  set net $head
  set previous ""
  foreach flop [lrange $ordered $position [expr {$position + $length - 1}]] {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  $tail disconnect
  $tail connect $net
  incr position $length
}

# repeaters that served only the old links
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      incr dropped
    }
  }
}
puts "scan reorder: [llength $ordered] flops on [dict size $chains] chains, $crossings steps between clock leaves, $dropped repeaters dropped"
