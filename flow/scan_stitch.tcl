# Scan chain stitching by location

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set domains {core_clk fab_clk reg_clk}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Place a new cell at a point, so that detailed placement only has to legalize it
proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Take a net's old drivers (the RTL's constant) off it, removing each tie cell that is left with no load
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend inputs [$other getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1} {
          free_net $input
        }
      }
    }
  }
}

# Collect the scan flops of each clock domain
# Flops are grouped by the root clock that reaches them in functional mode, so no chain mixes domains.
set total 0
set seen {}
foreach clock $domains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 903 "Scan stitch: [$inst getName] is clocked by more than one domain"
      }
      dict set seen [$inst getName] $clock
      lappend flops $inst
    }
  }
  dict set members $clock $flops
  incr total [llength $flops]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    utl::error FLW 904 "Scan stitch: [$inst getName] is in no clock domain"
  }
}

# Share the chains out by flop count, at least one for each domain
set shares {}
set given 0
foreach clock $domains {
  set count [llength [dict get $members $clock]]
  set share [expr {max(1, int(round(double($chain_count) * $count / $total)))}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -integer -decreasing -index 1 [lmap clock $domains {list $clock [llength [dict get $members $clock]]}]] 0 0]
dict incr shares $largest [expr {$chain_count - $given}]

# Order each domain's chains by location
# Flops are cut into horizontal bands of equal count, one band a chain, and each chain runs east along the
# upper half of its band and back west along the lower half, so it starts and ends near the west scan pins.
set chains {}
foreach clock $domains {
  set located [lmap inst [dict get $members $clock] {concat [list $inst] [center $inst]}]
  set located [lsort -integer -index 2 $located]
  set bands [dict get $shares $clock]
  set size [expr {int(ceil(double([llength $located]) / $bands))}]
  for {set band 0} {$band < $bands} {incr band} {
    set members_of_band [lrange $located [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set half [expr {[llength $members_of_band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $members_of_band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $members_of_band $half end]]
    lappend chains [list $clock [lmap item [concat $upper $lower] {lindex $item 0}]]
  }
}

# Match chains to scan ports by height, so the pin wires do not cross
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ports [lsort -integer -index 1 [lmap index [lsearch -all $chains *] {list $index [lindex [port_location "scan_in\[$index\]"] 1]}]]
set ordered [lsort -integer -index 1 [lmap chain $chains {list $chain [lindex [center [lindex $chain 1 0]] 1]}]]

set scan_mode [[$block findBTerm scan_mode] getNet]
set scan_flops 0
foreach port_entry $ports chain_entry $ordered {
  set index [lindex $port_entry 0]
  lassign [lindex $chain_entry 0] clock flops

  # Buffer the scan input and feed the head of the chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  lassign [port_location "scan_in\[$index\]"] port_x port_y
  set buffer [new_cell $buffer_master "scan_in_buffer_$index" [expr {$port_x + 4 * $dbu}] $port_y]
  [$buffer findITerm A] connect $in_net
  set previous [new_net "scan_chain_${index}_head"]
  [$buffer findITerm Y] connect $previous

  # Chain the flops, each scan input taking the previous output
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  incr scan_flops [llength $flops]

  # Gate the tail with scan_mode and drive the scan output through a buffer
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [new_net "scan_out\[$index\]"]
    $out_port connect $out_net
  }
  free_net $out_net
  lassign [port_location "scan_out\[$index\]"] port_x port_y
  set gate [new_cell $and_master "scan_out_gate_$index" [expr {$port_x + 6 * $dbu}] $port_y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set gated [new_net "scan_chain_${index}_tail"]
  [$gate findITerm Y] connect $gated
  set buffer [new_cell $buffer_master "scan_out_buffer_$index" [expr {$port_x + 4 * $dbu}] $port_y]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $out_net

  utl::report "Scan stitch: chain $index, $clock, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
utl::report "Scan stitch: $scan_flops flops in [llength $chains] chains"

# Buffer scan_mode at its pin, which port buffering skips because the functional mode holds it
set mode_net [[$block findBTerm scan_mode] getNet]
lassign [port_location scan_mode] port_x port_y
set buffer [new_cell [$db findMaster BUFx4_ASAP7_75t_L] scan_mode_buffer [expr {$port_x + 4 * $dbu}] $port_y]
set buffered [new_net scan_mode_buffered]
foreach iterm [$mode_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $mode_net
[$buffer findITerm Y] connect $buffered
utl::report "Scan stitch: scan_mode buffered to [llength [$buffered getITerms]] pins"
