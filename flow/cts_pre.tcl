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

# Estimate the tree's wires as M5, as the flow's other steps do
set_wire_rc -clock -layer M5
