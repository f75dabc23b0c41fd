# Link launch flop placement

# Every lane pin is driven by a launch flop (data) or a divider (lane clock) through a few single-input cells.
# Each such path is put in the row of its pin, ending at the core's east edge, so every flop-to-pin wire
# is the same, and all the cells are fixed and kept from repair.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Trace each lane pin back to its flop
set paths {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match lnk_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set cells {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 905 "Link placement: $name has no flop behind it"
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 906 "Link placement: [$driver getName] between $name and its flop has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set paths $name $cells
}
if {[dict size $paths] != 21} {
  utl::error FLW 907 "Link placement: found [dict size $paths] lane pins, expected 21"
}

# Give the cells at each depth one master, the most common one, so the lanes match
set depths [lsort -unique [lmap {name cells} $paths {llength $cells}]]
if {[llength $depths] != 1} {
  utl::warn FLW 908 "Link placement: lane paths have different depths ($depths)"
}
for {set depth 0} {$depth < [lindex $depths 0]} {incr depth} {
  set counts {}
  dict for {name cells} $paths {
    set inst [lindex $cells $depth]
    if {$inst ne ""} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  dict for {name cells} $paths {
    set inst [lindex $cells $depth]
    if {$inst ne "" && [[$inst getMaster] getName] ne $common} {
      utl::report "Link placement: [$inst getName] from [[$inst getMaster] getName] to $common"
      $inst swapMaster [$db findMaster $common]
    }
  }
}

# Find the fixed cells (taps, end caps) of a row, as intervals
proc fixed_in_row {row} {
  set box [$row getBBox]
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend taken [list [$cell xMin] [$cell xMax]]
    }
  }
  return $taken
}

# Give each flop's output two loads only, the first cell to the pin and a buffer beside the flop that
# takes every other load (the next scan flop, the divider's feedback), so every lane pin's launch sees the
# same load. A scan wire to a far flop made one data pin 20 ps later than its lane clock.
set isolation_master [$db findMaster BUFx2_ASAP7_75t_SL]
set isolations {}
dict for {name cells} $paths {
  set flop [lindex $cells end]
  set to_pin [lindex $cells end-1]
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  set others {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $to_pin} {
      lappend others $iterm
    }
  }
  set label [string map {[ _ ] _} $name]
  set isolation [odb::dbInst_create $block $isolation_master link_isolation_$label]
  set isolated [odb::dbNet_create $block link_isolated_$label]
  [$isolation findITerm A] connect $output_net
  [$isolation findITerm Y] connect $isolated
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $isolated
  }
  dict set isolations $name $isolation
}

# Place each path and its buffer in its pin's row, from the east end of the row westwards
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {name cells} $paths {
  set bterm [$block findBTerm $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $pin_y && $pin_y < [$box yMax] && [$box xMax] == [$core xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 909 "Link placement: no row reaches the east edge at $name"
  }
  set box [$row getBBox]
  set taken [fixed_in_row $row]
  set right [$box xMax]
  foreach inst [concat $cells [list [dict get $isolations $name]]] {
    set width [[$inst getMaster] getWidth]
    # Step west past any fixed cell in the way
    set moved 1
    while {$moved} {
      set moved 0
      foreach interval $taken {
        lassign $interval x0 x1
        if {$right - $width < $x1 && $right > $x0} {
          set right $x0
          set moved 1
        }
      }
    }
    set x [expr {$right - $width}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set right $x
  }
  # Keep the nets from the flop to the pin as they are
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  set flop [lindex $cells end]
  utl::report [format "Link placement: %s by %s, %d cells, flop at x %.3f um" $name [$flop getName] [llength $cells] \
    [expr {double([[$flop getBBox] xMin]) / $dbu}]]
}
