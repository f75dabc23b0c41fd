# Core clock tree trim

# The tree builder puts two buffer levels behind every clock gate and then pads the ungated register tree
# and the gates' own feed with delay buffers to match them (runs/cts_08: 2,202 gate buffers, the register
# tree 80 ps behind two delay buffers, its level-3 branches 61 ps apart). Each gate drives at most 20
# registers beside it (clock_gate_split.tcl), which an ICGx4 does alone, so the gate buffers, the delay
# buffers and the dummy loads come out of the core_clk tree. The fabric and register-port trees are left
# as built.
set block [ord::get_db_block]

# Join a buffer's loads to its input net and disconnect it
# The cell and its net stay in the database until global_route_pre.tcl removes them: destroying a cell in
# this session crashed the repair below (SIGSEGV in repair_design), whose driver list still held its pins.
proc trim_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

# Collect the core_clk tree's cells, from the trunk down through buffers and gates
set tree_cells {}
set dummy_loads 0
set dummies {}
set pending [list [$block findNet clknet_trunk_u_core_mux_u_mux]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [dict exists $tree_cells [$inst getName]]} {
      continue
    }
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
      continue
    }
    if {![regexp {^(BUF|ICG)} $master]} {
      continue
    }
    dict set tree_cells [$inst getName] $inst
    set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}

foreach inst [lsort -unique $dummies] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  incr dummy_loads
}

# Take out the buffers behind each gate and give the gate the drive for its registers
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set large_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates 0
set gate_buffers 0
set spread_gates 0
dict for {name inst} $tree_cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  while 1 {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {![llength $buffers]} {
      break
    }
    foreach buffer $buffers {
      dict unset tree_cells [$buffer getName]
      trim_buffer $buffer
      incr gate_buffers
    }
  }
  # Stand the gate at the centre of its registers' box. Placement may pull a split gate's registers apart
  # after the split: in final_04 one copy stood beside six of its twelve registers and 38 um from the other
  # six, whose clock slew read 72.8 ps at TT.
  set xs {}
  set ys {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      incr registers
    }
  }
  if {$registers} {
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    $inst setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    set span [expr {($x_max - $x_min + $y_max - $y_min) / double([$block getDbUnitsPerMicron])}]
    if {$span > 30} {
      incr spread_gates
    }
  } else {
    set span 0
  }
  # The larger gate for more than 14 registers, or for registers spread over more than 30 um
  $inst swapMaster [expr {$registers > 14 || $span > 30 ? $large_gate_master : $gate_master}]
  incr gates
}
utl::report "Clock tree trim: $spread_gates gates drive registers spread over more than 30 um"

# Take out the delay buffers
set delay_buffers 0
dict for {name inst} $tree_cells {
  if {[string match delaybuf_* $name]} {
    trim_buffer $inst
    dict unset tree_cells $name
    incr delay_buffers
  }
}
utl::report "Clock tree trim: $gates gates drive their registers, $gate_buffers gate buffers, $delay_buffers delay buffers and $dummy_loads dummy loads removed"

# Take out one level of each branch
# With the gate buffers gone, both branches hold a level too many for 350 ps: the gate tree's level-3
# buffers, each splitting two level-4 buffers close by, whose level-2 drivers take a BUFx16f instead, and
# the register tree's head, which drives only the level-0 buffer beside it (27 ps).
set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set levels 0
dict for {name inst} $tree_cells {
  if {[regexp {^clkbuf_3_\d+_0_core_clock$} $name] || $name eq "clkbuf_regs_0_core_clk"} {
    trim_buffer $inst
    dict unset tree_cells $name
    incr levels
  } elseif {[regexp {^clkbuf_2_\d+_0_core_clock$} $name]} {
    $inst swapMaster $strong_master
  }
}
utl::report "Clock tree trim: $levels level buffers removed"

# Upsize the leaf buffers that reach their gates over a long net
# A BUFx12 driving four gates spread over 40 um took 54 ps in the trim trial on cts_08's tree, and its
# latest registers came 15 ps after all others.
set upsized 0
dict for {name inst} $tree_cells {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set xs {}
  set ys {}
  set gate_loads 1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate_loads 0
    }
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$gate_loads && $span > 40} {
    $inst swapMaster $strong_master
    incr upsized
  }
}
utl::report "Clock tree trim: $upsized leaf buffers upsized"

# Feed the SRAM clock buffers that hang on one tree node through a buffer of their own toward them
# Ten of them loaded a level-2 node of the register tree in cts_08 and made both its branches 20 to 40 ps late.
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set feeds 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![dict exists $tree_cells [$inst getName]]} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_sram_* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set feed [odb::dbInst_create $block $feed_master clkbuf_sram_feed_$feeds]
  set feed_net [odb::dbNet_create $block clknet_sram_feed_$feeds]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  set xs {}
  set ys {}
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed_net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  # Stand most of the way toward the SRAM buffers
  lassign [$inst getLocation] node_x node_y
  set x [expr {round($node_x + 0.7 * ([tcl::mathop::+ {*}$xs] / [llength $xs] - $node_x))}]
  set y [expr {round($node_y + 0.7 * ([tcl::mathop::+ {*}$ys] / [llength $ys] - $node_y))}]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  incr feeds
}
utl::report "Clock tree trim: SRAM clock buffers fed from $feeds buffers of their own"
