# After the clock tree

set block [ord::get_db_block]

# Follow a clock net up through the tree's buffers and inverters to the net that fed the tree
proc tree_root {net} {
  while 1 {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![regexp {^(BUF|INV|CKINV|clkbuf)} [[$source getMaster] getName]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [$net getName]
    }
    set net $input
  }
}

# Hang each SRAM clock pin on the leaf net of the nearest flop of its own tree
foreach entry $::sram_clocks {
  lassign $entry inst_name pin root
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set flop_box [$flop getBBox]
    set distance [expr {abs([$flop_box xMin] - $x) + abs([$flop_box yMin] - $y)}]
    lappend candidates [list $distance [$clock getNet]]
  }
  set leaf ""
  # The tree builder may split the root into a macro net and a register net named root_regs
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {[tree_root $net] in [list $root ${root}_regs]} {
      set leaf $net
      break
    }
  }
  if {$leaf eq ""} {
    utl::warn FLW 910 "Clock tree: no leaf of $root near $inst_name/$pin, pin goes back on the root net"
    set leaf [$block findNet $root]
  }
  [$inst findITerm $pin] connect $leaf
}
utl::report "Clock tree: [llength $::sram_clocks] SRAM clock pins hung on the register tree"

# Keep the link flops from repair again
foreach name $::held_flops {
  [$block findInst $name] setDoNotTouch 1
}

# Read the constraints again with the tree built, so port budgets count from the mean register arrival
set ::clock_tree_built 1
source $::env(WRP_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the repair cells
repair_timing_helper
detailed_placement
check_placement -verbose
