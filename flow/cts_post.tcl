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

# Find the net that feeds a tree buffer's input
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

# Hang each SRAM clock pin on the register tree near it, through its own buffer. An SRAM clock pin with
# its long wire on a leaf net made that leaf 140 ps late. Clock gates don't count as flops, since their input leaves are earlier than any flop's.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set count 0
foreach entry $::sram_clocks {
  lassign $entry inst_name pin root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set candidates {}
  foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [$flop getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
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
    $iterm connect [$block findNet $root]
    continue
  }

  # Feed the pin's buffer from two levels above the leaf, beside the leaf buffer, so the macro is clocked
  # about one level ahead of its registers. The macros' 50 ps input hold then needs no delay cells, which
  # ran hold repair into 4,900 buffers and a crash (RSZ-3009) with the macros clocked with their leaves,
  # and the read data, the cache's long path, gains the same time.
  set parent ""
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal] && [regexp {^BUF} [[[$leaf_iterm getInst] getMaster] getName]]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
      lassign [[$leaf_iterm getInst] getLocation] x y
    }
  }
  if {$parent ne ""} {
    set above [driver_input $parent]
    if {$above ne ""} {
      set parent $above
    }
  }
  if {$parent eq ""} {
    $iterm connect $leaf
    continue
  }
  set name [string map {. _ / _ \\ {} [ _ ] _} $inst_name]_${pin}
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr count
}
utl::report "Clock tree: $count SRAM clock pins fed by their own buffers"
utl::report "Clock tree: [llength $::sram_clocks] SRAM clock pins hung on the register tree"

# Give the link's launch flops a leaf of their own, fed two levels above their first leaf. Every lane
# pin then launches from one buffer, so the lane clocks and their data share the whole tree, and the
# earlier leaf brings the lane clocks to their pins inside their insertion target.
set link_clocks {}
foreach name $::held_flops {
  lappend link_clocks [[$block findInst $name] findITerm CLK]
}
set feed [[lindex $link_clocks 0] getNet]
foreach level {1 2} {
  set above [driver_input $feed]
  if {$above ne ""} {
    set feed $above
  }
}
set link_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_link]
set link_net [odb::dbNet_create $block clknet_link]
$link_net setSigType CLOCK
[$link_buffer findITerm A] connect $feed
[$link_buffer findITerm Y] connect $link_net
set xs {}
set ys {}
foreach iterm $link_clocks {
  $iterm disconnect
  $iterm connect $link_net
  lassign [[$iterm getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
$link_buffer setLocation [expr {[tcl::mathfunc::min {*}$xs] - 2 * [[$link_buffer getMaster] getWidth]}] \
  [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
$link_buffer setPlacementStatus PLACED
utl::report "Clock tree: [llength $link_clocks] link flops on their own leaf, fed from [$feed getName]"

# Keep the link flops from repair again
foreach name $::held_flops {
  [$block findInst $name] setDoNotTouch 1
}

# Read the constraints again with the tree built, so port budgets count from the mean register arrival
set ::clock_tree_built 1
source $::env(WRP_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize the repair cells; a trial of the later stages may skip the repair
if {![info exists ::env(WRP_SKIP_CTS_REPAIR)] || !$::env(WRP_SKIP_CTS_REPAIR)} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
