# Before global routing

# Remove the clock cells and nets that the tree trim disconnected
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
    continue
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      set connected 1
    }
  }
  if {!$connected} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
utl::report "Before global routing: $removed disconnected clock cells and $empty empty nets removed"

# Take the tree's spacing rule off the clock nets that reach registers
# The trim makes each gate's net a leaf. With the rule kept, detailed routing of final_04 stalled at 15
# spacing violations between those nets and the registers they clock, on its eighth pass.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
      break
    }
  }
}
utl::report "Before global routing: spacing rule taken off $cleared clock nets that reach registers"

# Derate the lower layers more than the upper ones, where the cells' pins and the SRAM pin channels crowd.
# With 0.5, 0.35 and 0.2 the router put 45% of M2's and 37% of M3's capacity to use and 3.6% of M7's (trial
# on final_01's tree), and detailed routing spent its passes on M2 pin access.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
