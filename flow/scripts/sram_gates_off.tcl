# the clock gates in front of the SRAM clock pins leave the clock net before the tree is built, so
# that the tree builder balances the registers alone; cts_partition.tcl hangs them on an early branch
set block [ord::get_db_block]
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        set clock_pin [$gate findITerm CLK]
        set clock_net [$clock_pin getNet]
        if {$clock_net ne "NULL"} {
          lappend ::sram_gates [list [$gate getName] [$inst getName] [$clock_net getName]]
          $clock_pin disconnect
        }
      }
    }
  }
}
foreach gate $::sram_gates {
  puts "sram gate [lindex $gate 0] of [lindex $gate 1] off [lindex $gate 2] for the tree"
}
