# Post-route ECO: timing repair on the routed database

# Time with sign-off's parasitics. WRP_ECO_SPEF names the folder with SS.spef and FF.spef; nets that the
# repair changes get estimates. The edited database is written as 5_4_eco_edit.odb with the changed nets in
# 5_4_eco_nets.txt, and eco_route.tcl routes them in detail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# Lane clock pins. Each lane's data bits and its forwarded clock leave through the same three cells (a flop's
# QN, an inverter, an output buffer), and a data bit that rises is checked at the pins against a lane clock
# edge that falls. The rise and fall delays of that chain differ by about 20 ps at SS, so trial eco_02 missed
# output setup by 5.8 ps at SS on the rising bits while their hold kept 11.5 ps. The RVT flavor of each lane
# clock's output buffer (the same layout, so it stays in place and wired) delays the lane clock by about
# 8.6 ps at SS; a probe on eco_02's database with sign-off's parasitics read setup +2.8 and hold +2.1 ps at SS,
# +7.5 and +19.2 ps at FF. It is held from the repair, whose flavor swaps would undo it. The swap is made
# before anything is timed, so that no incremental update has to follow it.
set db [ord::get_db]
foreach n {0 1 2} {
  set bterm [$block findBTerm lnk_clk$n]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 3 "ECO: no lane clock pin lnk_clk$n"
  }
  set driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
  if {$master eq "BUFx2_ASAP7_75t_L"} {
    $driver setDoNotTouch 0
    $driver swapMaster [$db findMaster BUFx2_ASAP7_75t_R]
    utl::report "ECO: lnk_clk$n output buffer [$driver getName] BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R"
  } elseif {$master ne "BUFx2_ASAP7_75t_R"} {
    utl::error FLW 3 "ECO: lnk_clk$n is driven by [expr {$driver eq "NULL" ? "nothing" : "$master"}], not by the BUFx2 output buffer"
  }
  $driver setDoNotTouch 1
}

# Sign-off's parasitics, slow with SS and fast with FF
read_spef -corner slow $::env(WRP_ECO_SPEF)/SS.spef
read_spef -corner fast $::env(WRP_ECO_SPEF)/FF.spef
set_propagated_clock [all_clocks]

proc eco_report {when} {
  utl::report "ECO: slack $when, worst over the slow and fast corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
eco_report before

proc net_terminals {block} {
  set terminals {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

# What each instance is and where it stands, and the nets on its pins, to find what the repair changes.
# The pins of each net are kept too, because a pin swap changes the nets of a cell that does not move.
set terminals_before [net_terminals $block]
set before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Whether two masters have one layout: the same outline and the same pin shapes on every layer. Cells of one
# function and size in the three threshold-voltage flavors do, so a flavor swap keeps the cell where it stands
# and every wire on it valid. Trial eco_01 rewired all 659 nets on changed cells, 109 of the 159 resized ones
# flavor swaps, and the new wires took back most of what the repair had gained (ECO +0.7 ps, extracted -27.5 ps).
set layouts {}
proc master_layout {name} {
  global layouts
  if {![dict exists $layouts $name]} {
    set master [[ord::get_db] findMaster $name]
    set pins {}
    foreach mterm [$master getMTerms] {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $shapes]]
    }
    dict set layouts $name [list [$master getWidth] [$master getHeight] [lsort -index 0 $pins]]
  }
  return [dict get $layouts $name]
}
proc same_layout {old new} {
  return [expr {$old eq $new || [master_layout $old] eq [master_layout $new]}]
}

remove_fillers

# Clock slew at the sinks: sign-off holds it to 60 ps at TT. A leaf's slew is mostly its wire's, which SS
# slows little (final_02: 66.5 ps at TT on u_fetch.cache_wdata[70] and a neighbour, and no sink over 71.6 ps at
# SS), so a driver whose sinks see more than 55 ps at SS takes the next larger buffer
set larger {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set upsized {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55.0} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[dict exists $larger $master] && ![dict exists $upsized [$inst getName]]} {
    utl::report "ECO: [get_full_name $pin] clock slew [format %.1f [get_property $pin slew_max]] ps, [$inst getName] $master to [dict get $larger $master]"
    replace_cell $cell [lindex [get_lib_cells */[dict get $larger $master]] 0]
    dict set upsized [$inst getName] 1
  }
}
utl::report "ECO: [dict size $upsized] clock drivers upsized for slew"

# A sink whose driver is already the largest buffer of that ladder and still reads more than 55 ps at SS is
# too far from it along its wire (release 1.0: u_fetch.cache_wdata[70] and [202], 63.9 ps at TT behind a
# BUFx16f). Such sinks of one driver get a BUFx8 of their own at their centre, which takes the long wire off
# them. Clock gates' leaves over 55 ps at SS (17 in release 1.0) stay as they are: they pass at TT, where
# sign-off holds the slew, and a buffer behind a gate would add a stage to its registers' insertion.
set far {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55.0} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set master [[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] getName]
  if {$master eq "BUFx16f_ASAP7_75t_SL"} {
    dict lappend far [get_full_name $driver] $pin
  }
}
set split 0
dict for {driver pins} $far {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
  utl::report "ECO: [llength $pins] sinks of $driver over 55 ps at SS, [get_full_name [lindex $pins 0]] worst; BUFx8 at [format {%.1f %.1f} $x $y]"
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_SL] 0] -load_pins $pins -location [list $x $y] \
    -buffer_name eco_slew_split_$split -net_name eco_slew_split_net_$split
  incr split
}
utl::report "ECO: $split clock nets split for slew"

# A clock gate's leaf whose sinks lie in clusters far apart: u_ofifo.stage_clk on the routed database of RTL
# e7158f8, an ICGx5 at (150.7, 50.2) midway between five registers at x = 74 um and seven at x = 227 um on
# 195 um of wire, read 123.6 ps at SS (101.6 ps at TT, where sign-off allows 60), and u_xbar's bank gate
# u_icg_split27 82.2 ps. The other gates' leaves read at most 70.3 ps at SS. A gate whose sinks read more than
# 72 ps at SS has its sinks cut in two at the widest gap along their longer extent, where that gap is over
# 20 um, and each group gets a gate of its own at its centre: the first keeps the gate, which moves there,
# and every other group gets a copy of it on the same clock, enable and scan-enable nets, as
# clock_gate_split.tcl does before the tree. The copy adds no stage to its registers' insertion. A BUFx8 behind
# the gate, tried first, added about 20 ps, and put the output FIFO's scan-chain heads 54.5 ps after the mean
# register clock at SS, where sign-off allows 42.1 ps (5% of the period) to registers on port paths.
set dbu [$block getDbUnitsPerMicron]
set gate_groups {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 72.0} continue
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  if {![string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} continue
  dict set gate_groups [get_full_name $driver] $driver
}
set gate_split 0
set gate_copies 0
dict for {driver driver_pin} $gate_groups {
  set gate [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
  set sinks {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend sinks [list $pin $x $y]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [llength $sorted]
  set widest 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {$widest <= 20.0 * $dbu} {
    set groups [list $sorted]
  } else {
    set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  }
  set index 0
  foreach group $groups {
    set worst [tcl::mathfunc::max {*}[lmap sink $group {get_property [lindex $sink 0] slew_max}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
      set what "gate moved"
    } else {
      set suffix $index
      while {[$block findInst "[$gate getName]_eco$suffix"] ne "NULL"} {
        incr suffix
      }
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_eco$suffix"]
      set net [odb::dbNet_create $block "[$gate getName]_eco${suffix}_gclk"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [sta::sta_to_db_pin [lindex $sink 0]]
        $iterm disconnect
        $iterm connect $net
      }
      set what "copy [$copy getName]"
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    utl::report "ECO: [llength $group] sinks of clock gate $driver, worst [format %.1f $worst] ps at SS; $what to [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
    incr index
  }
  incr gate_split
}
utl::report "ECO: $gate_split clock gates over 72 ps at SS placed among their sinks, $gate_copies copies added"

# From here on, a net that an edit creates or changes is timed with an estimate of its wire. With sign-off's
# parasitics read and no estimate declared, the resizer times such a net with no wire at all (EST-0027: the
# platform has no wire load model): release 1.0's repair read +0.3 ps after it, and -30.7 ps once the 480
# nets that it rewired were routed and extracted. Declaring placement as the source makes the resizer estimate
# each net that it changes from the Steiner tree of its pins with rc.tcl's layer values, while every other net
# keeps sign-off's parasitics.
est::set_parasitics_src placement
# WRP_ECO_WIRE_SCALE multiplies the signal wire resistance and capacitance per micron of those estimates
# (default 1, the platform's values). Against sign-off's SS extraction of final_07's base-eco-eco-eco, a sample
# of 2,118 signal nets (every 40th) read 1.13 times the estimate's wire capacitance at the median and 1.25 at
# the upper quartile for the 119 nets estimated over 6 fF, 1.19 in sum; the two long nets of the worst path
# read 1.27 and 1.62, and the third round's gain on that path was these two nets' estimates (12.0 and
# 11.2 fF extracted, 9.5 and 6.9 estimated), re-estimated after pin swaps, not a faster cell.
set wire_scale [expr {[info exists ::env(WRP_ECO_WIRE_SCALE)] ? double($::env(WRP_ECO_WIRE_SCALE)) : 1.0}]
if {$wire_scale != 1.0} {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_res wire_cap]} {
    utl::error FLW 6 "ECO: no signal wire values in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$wire_res * $wire_scale}] -capacitance [expr {$wire_cap * $wire_scale}]
  utl::report "ECO: signal wire estimates at [format %.2f $wire_scale] times the platform's resistance and capacitance"
}
eco_report "with estimates for changed nets"

# Scan clock at the fabric root. cts_pre.tcl repeats scan_clk from its west pin to each root's mux, and the
# fabric mux, beside the fab_clk pin, is the nearer: release 1.0 has scan_clk at its input 46 ps before the
# core mux's at FF (91.7 against 137.5 ps). In shift the fabric registers then run that far ahead of the core
# registers, and the fabric's outputs missed hold against the mean scan_clk arrival (axi_rready -27.1 ps at
# FF). One HB4xp67 (42 ps at FF there) ahead of the mux's scan_clk input balances the two roots. It lies on no
# functional path, because the mux passes fab_clk while scan_mode is low.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
set scan_pin [get_pins u_fab_mux.u_mux/A1]
if {![string match scan_clk* [get_full_name [get_nets -of_objects $scan_pin]]] && ![string match eco_scan_balance* [get_full_name [get_nets -of_objects $scan_pin]]]} {
  utl::error FLW 1 "ECO: u_fab_mux.u_mux/A1 is not on the scan_clk repeater net ([get_full_name [get_nets -of_objects $scan_pin]])"
}
set dbu [$block getDbUnitsPerMicron]
set scan_driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $scan_pin] -filter "direction == output"] 0]
if {![string match eco_scan_balance* [get_full_name [get_cells -of_objects $scan_driver]]]} {
  lassign [[sta::sta_to_db_inst [get_cells u_fab_mux.u_mux]] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0] -load_pins $scan_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_scan_balance -net_name eco_scan_balance_net
  utl::report "ECO: HB4xp67 ahead of u_fab_mux.u_mux/A1"
} else {
  utl::report "ECO: the fabric root's scan input is balanced already"
}

# Chain heads on the register port and fabric trees. scan_clk reaches the register port tree first (it has a
# clock of its own in the shift constraints), and a scan input that feeds its first flop directly missed hold
# there (scan_in[4] into u_regs.regs[221], -7.2 ps at FF, with 207 ps of setup slack at SS in func). The
# fabric tree's registers lie behind the HB4xp67 that balances the fabric root at FF, which delays them more
# at SS: in shift they sat 45 ps after the scan inputs' reference at SS in final_05's sign-off, and
# scan_in[11] into u_fetch.u_treq_fifo.rd_data[33] missed hold by 23.4 ps at SS, 7.9 at TT and 1.7 at FF,
# with 189 ps of setup slack at SS in func. Each such head gets an HB2xp67, unless its scan input has less than
# 80 ps of setup slack, which is reported and left. Heads on the core tree keep their paths: one has only
# 22 ps of setup at SS in func.
set head_clocks {}
foreach name {reg_clk fab_clk} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    utl::error FLW 2 "ECO: the constraints define no clock $name"
  }
  lappend head_clocks $clock
}
set head_cells {}
foreach clock $head_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set head_cells [get_full_name $cell] [get_name $clock]
  }
}
set heads 0
foreach net [get_nets -quiet scan_chain_*_head] {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1 || ![dict exists $head_cells [get_full_name [get_cells -of_objects [lindex $loads 0]]]]} continue
  set setup [get_property [lindex $loads 0] slack_max]
  if {$setup ne "INF" && $setup < 80.0} {
    utl::report "ECO: chain head [get_full_name [lindex $loads 0]] left, setup slack [format %.1f $setup] ps"
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $loads 0]]] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_R] 0] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_head_delay_$heads -net_name eco_head_delay_net_$heads
  utl::report "ECO: HB2xp67 ahead of [get_full_name [lindex $loads 0]] ([dict get $head_cells [get_full_name [get_cells -of_objects [lindex $loads 0]]]] tree)"
  incr heads
}
set_dont_use $delay_cells
utl::report "ECO: $heads chain heads on the register port and fabric trees delayed"

# Useful skew at the capture registers of the worst setup paths. The misses that the first repairs left are
# on the tag table's paths (eco_02: reads_out_q and requested_q, -21.5 to -4.3 ps at SS), launched from the
# tag registers behind their clock gates, the core tree's latest sinks, and captured on the register tree
# about 10 to 50 ps earlier; the resizer's repair of such a path read +0.7 ps and the wires routed for the nets
# that it changed gave 22 ps back. A BUFx2 ahead of a capture register's clock pin (about 25 ps at SS) moves
# its setup window with no change to the data wires. A register takes one only where a setup path ends on it,
# the paths that it launches keep 3 ps after losing the same 25 ps, its data input has 25 ps of hold at every
# corner (the buffer takes about 12 at FF, and a hold buffer there would slow the setup path too) and its scan
# inputs 5 ps (hold repair below mends those on their own paths), and its clock stays at least 3 ps before
# the latest register clock of core_clk, so that the tree's skew and insertion do not grow.
set skew_delay 25.0
# Every delay is computed afresh first. After the clock edits above, the timer's incremental update left a
# required time unset at a register behind the split clock net (u_fetch.cache_wdata[70]/D, whose setup slack
# then read -1097 ps, its whole arrival); after a full update it read +323 ps.
sta::delays_invalid
set core_clock [get_clocks -quiet core_clk]
if {[llength $core_clock] != 1} {
  utl::error FLW 4 "ECO: the constraints define no clock core_clk"
}
set latest 0.0
foreach pin [all_registers -clock $core_clock -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival > $latest} {
    set latest $arrival
  }
}
proc worst_of {pins property} {
  set worst INF
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "INF" && $value ne "" && ($worst eq "INF" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}
set candidates {}
foreach cell [all_registers -clock $core_clock -cells -edge_triggered] {
  if {![regexp {^(SDFH|DFFH)} [get_property $cell ref_name]]} continue
  set setup [worst_of [get_pins -quiet [get_full_name $cell]/D] slack_max]
  if {$setup eq "INF" || $setup >= 0.0} continue
  lappend candidates [list $setup [get_full_name $cell]]
}
set skewed 0
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate setup name
  set cell [get_cells $name]
  set clock_pin [get_pins $name/CLK]
  set launch [worst_of [get_pins -of_objects $cell -filter "direction == output"] slack_max]
  set hold [worst_of [get_pins $name/D] slack_min]
  set scan_hold [worst_of [get_pins -of_objects $cell -filter "direction == input && name != CLK && name != D"] slack_min]
  set arrival [get_property $clock_pin arrival_max_rise]
  set verdict ""
  if {$launch ne "INF" && $launch - $skew_delay < 3.0} {
    set verdict "launch side [format %.1f $launch] ps"
  } elseif {$hold ne "INF" && $hold < 25.0} {
    set verdict "hold [format %.1f $hold] ps"
  } elseif {$scan_hold ne "INF" && $scan_hold < 5.0} {
    set verdict "scan input hold [format %.1f $scan_hold] ps"
  } elseif {$arrival + $skew_delay > $latest - 3.0} {
    set verdict "clock at [format %.1f $arrival] ps, latest [format %.1f $latest] ps"
  }
  if {$verdict ne ""} {
    utl::report "ECO: [get_full_name $cell] setup [format %.1f $setup] ps left to the repair ($verdict)"
    continue
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -load_pins $clock_pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_skew_$skewed -net_name eco_skew_net_$skewed
  set after [worst_of [get_pins $name/D] slack_max]
  set launch_after [worst_of [get_pins -of_objects $cell -filter "direction == output"] slack_max]
  utl::report "ECO: BUFx2 ahead of [get_full_name $clock_pin]: setup [format %.1f $setup] to [format %.1f $after] ps, launch side [format %.1f $launch] to [format %.1f $launch_after] ps"
  incr skewed
}
utl::report "ECO: $skewed capture registers skewed"

# The same after the skew buffers; a worst setup slack far below the routed database's would mean a stale
# timer again, which the repair would chase
sta::delays_invalid
eco_report "after the clock edits"
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < -200.0} {
  utl::error FLW 5 "ECO: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps after the clock edits"
}

# Design rules, setup, then hold. The link flops stay held for design and setup repair, and are released
# for hold repair alone, which only adds buffers ahead of loads (the tree step says why).
set held_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    lappend held_flops $inst
  }
}
# WRP_ECO_CAPTURE_SLVT=1: the capture register of each setup endpoint under the repair's margin takes its SLVT
# flavor, the same layout, so it keeps its place and wires; the SLVT flop's setup time is shorter. Held
# registers (the link's) keep theirs. Hold on the paths that it launches, a few ps shorter, is left to the hold
# repair below.
set capture_swaps 0
if {[info exists ::env(WRP_ECO_CAPTURE_SLVT)] && $::env(WRP_ECO_CAPTURE_SLVT)} {
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq "" || $slack >= 10.0} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base_name]} continue
    set faster ${base_name}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $faster] eq "NULL" || ![same_layout $master $faster]} continue
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set after [get_property $pin slack_max]
    if {$after <= $slack} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    utl::report "ECO: [get_full_name $cell] $master to $faster: [get_full_name $pin] setup [format %.1f $slack] to [format %.1f $after] ps"
    incr capture_swaps
  }
}
utl::report "ECO: $capture_swaps capture registers swapped to SLVT"

# WRP_ECO_MOVES=1: named edits on the worst setup paths, read with sign-off's parasitics of final_07's
# base-eco-eco-eco and, for the moves, with every net estimated (wires at 1.25 times the platform's values),
# since a cell moved here is not timed again until its wires are routed.
# - The worst path (l2_match_q[15] to reads_out_q[8], -15.7 ps at SS in sign-off, -10.4 ps with the capture
#   register in SLVT) crosses 51 um from _081465_ (AO33x2, at x 158.2 um) west to _081466_ (OR4x2, at 107.1)
#   and 40 um back east to its load _081482_ (at 146.6): 72.7 and 78.4 ps of cell delay and 18 ps of wire at
#   SS. Moving _081466_ east along its row gave that path +11.0 ps at x 112, +41.2 at x 127 and +82.5 at
#   x 142, while its other inputs, whose drivers lie at x 88 to 108, went from 20.7, 16.9 and 57.6 ps to
#   12.4, 15.6 and 63.4. A trial round with this move alone read -6.4 ps at reads_out_q[8] once routed and
#   extracted, on the next path from the same register (through _076204_ to _076244_ and rebuffer19520).
# - On that path _076204_ (AO33x2, at 182.5,82.3) drives 36 um west to _076205_ (at 146.4,75.9): 56.5 ps at SS
#   for 9.8 fF. Its input on the path comes from a BUFx6f at x 188.2. Moved to 168,80, that path gained
#   11.2 ps with every net estimated, its other inputs kept 26.4 ps and more (29.9 for B1, whose driver
#   stands at x 182.7), and to 161,78 it gained 15.7 ps and left A3 20.3. Moving the path's rebuffer19520
#   west to east lost 4.6 to 9.0 ps, since its driver's other load stays where it is.
# - That register's clock comes through the useful-skew buffer eco_skew_022431 (BUFx2, RVT) of an earlier
#   round. HB1xp67 (RVT) in its place clocks it 3.2 ps later (363.3 ps at SS, against the latest register
#   clock of core_clk at 372.9 ps), for +3.6 ps of setup at reads_out_q[8]; hold at its data input keeps
#   48.1 ps and the paths that it launches 302 ps. A larger delay cell (HB2xp67, 378.0 ps) would pass the
#   latest register clock, and so grow the tree's insertion and skew. No upsizing of a cell of that path
#   gained setup with its wires as routed.
# Each entry names the cell, its master and where it stood, so that a database other than the one it was
# read from stops the round instead of changing another cell.
set edits {}
if {[info exists ::env(WRP_ECO_MOVES)] && $::env(WRP_ECO_MOVES)} {
  set edits {
    {move _081466_ OR4x2_ASAP7_75t_SL 107.1 77.0 140.0 77.0}
    {move _076204_ AO33x2_ASAP7_75t_SL 182.5 82.3 168.0 80.0}
    {swap eco_skew_022431 BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
  }
}
foreach edit $edits {
  set name [lindex $edit 1]
  set master [lindex $edit 2]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 7 "ECO: no cell $name of $master to edit"
  }
  lassign [$inst getLocation] x y
  if {[lindex $edit 0] eq "move"} {
    lassign [lrange $edit 3 end] from_x from_y to_x to_y
    if {abs($x / double($dbu) - $from_x) > 0.05 || abs($y / double($dbu) - $from_y) > 0.05} {
      utl::error FLW 7 "ECO: $name stands at [format %.1f,%.1f [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]], not at $from_x,$from_y"
    }
    $inst setLocation [expr {round($to_x * $dbu)}] [expr {round($to_y * $dbu)}]
    utl::report "ECO: $name ($master) moved from $from_x,$from_y to $to_x,$to_y"
  } else {
    set to [lindex $edit 3]
    set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]] -filter "direction == input"]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$to] 0]
    foreach sink $sinks {
      set arrival [get_property $sink arrival_max_rise]
      if {$arrival > $latest - 3.0} {
        utl::error FLW 7 "ECO: $name as $to clocks [get_full_name $sink] at [format %.1f $arrival] ps, over 3 ps short of the latest register clock ([format %.1f $latest] ps)"
      }
      utl::report "ECO: $name $master to $to: [get_full_name $sink] clocked at [format %.1f $arrival] ps"
    }
  }
}

repair_design_helper
# Setup is repaired to 10 ps over zero, for what the estimate of a changed net leaves out: final_06's second
# round read +5.5 ps with estimates and -2.2 ps once its 62 nets were routed and extracted
set ::env(SETUP_SLACK_MARGIN) 10
# WRP_ECO_SKIP_PIN_SWAP=1 keeps the repair from swapping the inputs of a cell: each swap rewires two nets, which
# are then estimated, and in final_07's third round the six swaps on the worst path read 15 ps of gain that
# the routed and extracted database did not have (-14.1 ps before, -15.7 ps after)
if {[info exists ::env(WRP_ECO_SKIP_PIN_SWAP)] && $::env(WRP_ECO_SKIP_PIN_SWAP)} {
  set ::env(SKIP_PIN_SWAP) 1
}
repair_timing_helper -setup
foreach inst $held_flops {
  $inst setDoNotTouch 0
}
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 1 -max_iterations 500
set_dont_use $delay_cells
foreach inst $held_flops {
  $inst setDoNotTouch 1
}
eco_report after

# Legalize the new, resized and moved cells around the others, which are locked where they stand
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [same_layout [lindex [dict get $before $name] 0] [[$inst getMaster] getName]] &&
      [lindex [dict get $before $name] 1] eq [$inst getLocation]} {
    dict set status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name placed} $status {
  [$block findInst $name] setPlacementStatus $placed
}
check_placement -verbose

# Rewire every net on a new, resized, moved or removed instance, and every net whose pins changed
set touched {}
set changed 0
set flavored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient nets
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      if {$master eq [[$inst getMaster] getName]} {
        continue
      }
      if {[same_layout $master [[$inst getMaster] getName]]} {
        incr flavored
        continue
      }
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
dict for {name info} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach net [lindex $info 3] {
      dict set touched $net 1
    }
  }
}
set terminals [net_terminals $block]
set reconnected 0
dict for {name pins} $terminals {
  if {![dict exists $touched $name] && (![dict exists $terminals_before $name] || [dict get $terminals_before $name] ne $pins)} {
    dict set touched $name 1
    incr reconnected
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::report "ECO: $changed instances new or changed, $flavored swapped to another flavor in place and left wired, $removed removed, $reconnected more nets with changed pins, $rewired nets rewired"

# Route globally once more, the whole design with the flow's layer adjustments, for the guides of the rewired
# nets. An incremental global route opened before the repair stopped it once the resizer estimated changed
# nets (GRT-0703 in trial eco_01), and the global-routing estimate could not serve on a database whose other
# nets have only detailed wires (RSZ-0074).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# List any other net of two or more pins that has no wire. The global router takes the wires off the
# nets that it reroutes around the new ones (two on final_03).
set unwired 0
dict for {name pins} $terminals {
  if {[llength $pins] >= 2 && ![dict exists $touched $name] && [[$block findNet $name] getWire] eq "NULL"} {
    dict set touched $name 1
    incr unwired
  }
}
utl::report "ECO: $unwired more nets without wires after global routing"

# Checkpoint for the routing step
write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
set list [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
set listed 0
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $list $name
    incr listed
  }
}
close $list
utl::report "ECO: $listed nets listed for routing"
