# Before the clock tree

# Take the SRAM clock pins off their nets, so the tree builder does not put the macros on a tree of their
# own, clocked well before the flops; they are hung on the register tree once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Clock tree: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# Free the link flops, which placement keeps from repair, so the tree builder can reach their clock pins;
# the hold comes back after the tree
set ::held_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend ::held_flops [$inst getName]
  }
}
utl::report "Clock tree: [llength $::held_flops] link flops freed for the tree"

# Put each clock mux, as its SLVT cell, beside its functional clock pin, so that clock enters the tree at its pin. The scan
# clock, at 100 MHz, takes the long wire instead. Detailed placement after the tree legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {mux port} {u_core_mux.u_mux core_clk u_fab_mux.u_mux fab_clk u_reg_mux.u_mux reg_clk} {
  set inst [$block findInst $mux]
  set pin [[$block findBTerm $port] getBBox]
  $inst swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::report "Clock tree: $mux moved beside $port"
}

source $::env(WRP_FLOW)/clock_gate_split.tcl

# Estimate the tree's wires as M5, as the flow's other steps do
set_wire_rc -clock -layer M5
