# After the clock tree

set block [ord::get_db_block]

# Release the clock muxes that the tree step held in place, and give each a strong buffer beside it to
# drive the trunk toward the middle of its sinks. On its own the AO22x2 mux took 59 ps into the 26 fF
# trunk, and the first delay buffer 57 ps more (trial on final_01's placement).
set trunk_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach mux {u_core_mux.u_mux u_fab_mux.u_mux u_reg_mux.u_mux} {
  set inst [$block findInst $mux]
  $inst setPlacementStatus PLACED
  set root [[$inst findITerm Y] getNet]
  set name [string map {. _} $mux]
  set buffer [odb::dbInst_create $block $trunk_buffer clkbuf_trunk_$name]
  set trunk [odb::dbNet_create $block clknet_trunk_$name]
  $trunk setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $trunk
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $trunk
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x - [$trunk_buffer getWidth]}] $y
  $buffer setPlacementStatus PLACED
}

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

  # Feed the pin's buffer from three levels above the leaf, so the macro is clocked ahead of its
  # registers: the macros' 50 ps input hold then needs few delay cells, and the read data, the cache's long
  # path, gains the same time. The buffer stands at the pin, so its own wire is short. Placed at the leaf
  # buffer instead, cts_03's buffer drove 37 fF of wire to bank 9's read clock (129 ps of slew, 57 ps of
  # wire): that clock came 70 ps after the read address's launch, and hold repair added thousands of
  # buffers without mending it.
  set parent ""
  foreach leaf_iterm [$leaf getITerms] {
    if {[$leaf_iterm isOutputSignal] && [regexp {^BUF} [[[$leaf_iterm getInst] getMaster] getName]]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  foreach level {1 2} {
    if {$parent ne ""} {
      set above [driver_input $parent]
      if {$above ne ""} {
        set parent $above
      }
    }
  }
  # Just outside the macro's halo (1.08 um, MACRO_ROWS_HALO_X, which the flow no longer passes to this
  # step) on the side of the pin; the pins are on the macro's west edge
  set box [$inst getBBox]
  set halo [expr {round(1.6 * [$block getDbUnitsPerMicron])}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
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

# Give the link's launch flops and dividers a leaf of their own, tapped from the net right after the core
# mux. The mux stands beside core_clk, just south of the lane pins, so the lane clocks reach their pins well
# inside their insertion target, and every lane pin launches from one buffer. The launch flops then run
# ahead of the core registers (the specification, Clock trees, gives the lead); each takes its data from
# the link's own serializer registers, whose setup the lead shortens.
set link_clocks {}
foreach name $::held_flops {
  lappend link_clocks [[$block findInst $name] findITerm CLK]
}
set feed [$block findNet [tree_root [[lindex $link_clocks 0] getNet]]]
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

# Feed the link leaf through a second buffer beside the first. Straight from the mux the leaf led the tree
# by 314 ps, and the serializer's path from u_link.phase into the launch flops missed setup by 22.9 ps at
# global routing (final_02); the second buffer takes about 30 ps off the lead.
set second [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clkbuf_link_feed]
set second_net [odb::dbNet_create $block clknet_link_feed]
$second_net setSigType CLOCK
[$link_buffer findITerm A] disconnect
[$second findITerm A] connect $feed
[$second findITerm Y] connect $second_net
[$link_buffer findITerm A] connect $second_net
lassign [$link_buffer getLocation] x y
$second setLocation [expr {$x - [[$second getMaster] getWidth]}] $y
$second setPlacementStatus PLACED

# Delay the link leaf by seven BUFx2 stages ahead of the feed buffer. Each picosecond of lead costs setup
# into the launch flops, and the lanes keep their 420 ps target with a lead of about 40 ps or more on the
# trimmed tree (cts_09: lanes 397 ps; release 1.2: 62.7 ps lead, lanes 394.8 to 396.3 ps).
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_net $feed
[$second findITerm A] disconnect
for {set stage 0} {$stage < 7} {incr stage} {
  set delay [odb::dbInst_create $block $delay_master clkbuf_link_delay_$stage]
  set next [odb::dbNet_create $block clknet_link_delay_$stage]
  $next setSigType CLOCK
  [$delay findITerm A] connect $delay_net
  [$delay findITerm Y] connect $next
  lassign [$second getLocation] x y
  $delay setLocation [expr {$x - ($stage + 1) * [$delay_master getWidth]}] $y
  $delay setPlacementStatus PLACED
  set delay_net $next
}
[$second findITerm A] connect $delay_net

# Give every link flop's scan output a buffer beside the flop. The flop's output net is held from the flop
# to its pin, so a chain successor on it added its wire to one lane's data (lnk_d0[4] 27.5 ps late against
# its clock at global routing in final_02, with the scan load 15.6 um away), and hold repair could not
# reach the successor's scan input. With a buffer each, every lane carries the same short stub, and the
# scan hop's wire is on a free net.
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set count 0
foreach name $::held_flops {
  set flop [$block findInst $name]
  set net [[$flop findITerm QN] getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] ne "SI"} {
      continue
    }
    set buffer [odb::dbInst_create $block $scan_buffer link_scan_out_$count]
    set scan_net [odb::dbNet_create $block link_scan_net_$count]
    $net setDoNotTouch 0
    $load disconnect
    $load connect $scan_net
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    [$buffer findITerm Y] connect $scan_net
    lassign [$flop getLocation] x y
    $buffer setLocation [expr {$x - [$scan_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
utl::report "Clock tree: $count link scan outputs buffered beside their flops"

# Keep the link flops from repair again
foreach name $::held_flops {
  [$block findInst $name] setDoNotTouch 1
}

source $::env(WRP_FLOW)/clock_tree_trim.tcl

# Read the constraints again with the tree built, so port budgets count from the mean register arrival
set ::clock_tree_built 1
source $::env(WRP_SDC)

# Order each scan chain by clock arrival, now that the tree gives one (scan_reorder.tcl says why)
source $::env(WRP_FLOW)/scan_reorder.tcl
estimate_parasitics -placement

# Repair setup, then hold, then legalize the repair cells; a trial of the later stages may skip the repair.
# Hold repair stopped twice (RSZ-3009) on a scan path whose only load was the scan input of a held link
# flop: the resizer takes no load of a dont-touch cell and then finds nothing to buffer. The held flops are
# therefore released for hold repair alone, which only adds buffers ahead of loads, and held again after.
# Their output nets stay dont-touch throughout, so the flop-to-pin paths keep their placed form.
# Hold repair may use the kit's delay cells (HB1 to HB4, LVT and RVT), which the platform's list bars with
# every other xp cell: with buffers alone, hold repair took 10,500 cells in cts_04. Its buffer share is
# capped, so a path that it can't mend ends the repair instead of filling the core, and so is its iteration
# count: in cts_05 hold repair had brought the total from -39.6 ns to -0.65 ns by iteration 1,880, with one scan
# input (u_coord.u_setup.read_state[3]) stuck at -33.4 ps, and in cts_04 the last 500 iterations each added a
# buffer to a path that did not move. What is left goes to the reports. In cts_06 the log's iteration count
# ran to 7,170 without the iteration cap ending it; the buffer cap is what bounds the repair.
if {![info exists ::env(WRP_SKIP_CTS_REPAIR)] || !$::env(WRP_SKIP_CTS_REPAIR)} {
  # Buffer the nets that the tree step lengthened: scan_clk now runs from its west pin to muxes beside the
  # functional clock pins, and the split clock gates load the scan_en tree with 523 more pins
  repair_design_helper
  repair_timing_helper -setup
  write_db $::env(RESULTS_DIR)/4_1_setup.odb
  foreach name $::held_flops {
    [$block findInst $name] setDoNotTouch 0
  }
  set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  repair_timing_helper -hold -max_buffer_percent 8 -max_iterations 2500
  set_dont_use $delay_cells
  foreach name $::held_flops {
    [$block findInst $name] setDoNotTouch 1
  }
}
detailed_placement
check_placement -verbose
