# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# Floorplan margins in um
set fetch_strip $::env(WRP_FETCH_STRIP)
set pin_channel 15.0
set min_channel 14.0

proc macro_index {name} {
  if {[regexp {\[(\d+)\\?\][^\[]*$} $name -> index]} {
    return $index
  }
  return 0
}

proc by_index {a b} {
  set difference [expr {[macro_index $a] - [macro_index $b]}]
  if {$difference != 0} {
    return $difference
  }
  return [string compare $a $b]
}

# Find the macros by master and by the unit that holds them
set cache {}
set fifo {}
set basis {}
set band {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeregfile_128x64 {
      if {[string match *xbar* $name]} {
        lappend cache $name
      } else {
        lappend fifo $name
      }
    }
    fakeram_256x64 { lappend basis $name }
    fakeram7_64x256 { lappend band $name }
  }
}
set cache [lsort -command by_index $cache]
set fifo [lsort -command by_index $fifo]
set basis [lsort -command by_index $basis]
set band [lsort -command by_index $band]
foreach {kind list count} [list cache $cache 12 fifo $fifo 2 basis $basis 4 band $band 2] {
  if {[llength $list] != $count} {
    utl::error FLW 901 "Macro placement: found [llength $list] $kind macros, expected $count"
  }
  utl::report "Macro placement: $kind [join $list {, }]"
}

proc place {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

proc width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place the tile cache along the north, below the fetch strip
# Bank index is color * 4 + py * 2 + px. Banks px = 0 and 1 of one (color, py) form a pair whose pin
# edges face a shared channel (left bank mirrored), and a color's two pairs stand side by side above its filter.
set bank_width [width [lindex $cache 0]]
set bank_height [height [lindex $cache 0]]
set pair_width [expr {2 * $bank_width + $pin_channel}]
set group_width [expr {2 * $pair_width}]
set group_gap [expr {($core_width - 3 * $group_width) / 2}]
set cache_y [expr {$core_y1 - $fetch_strip - $bank_height}]
foreach name $cache {
  set bank [macro_index $name]
  set color [expr {$bank / 4}]
  set py [expr {($bank / 2) % 2}]
  set px [expr {$bank % 2}]
  set x [expr {$core_x0 + $color * ($group_width + $group_gap) + $py * $pair_width}]
  if {$px == 0} {
    place $name $x $cache_y MY
  } else {
    place $name [expr {$x + $bank_width + $pin_channel}] $cache_y R0
  }
}

# Stack the output FIFO banks flush with the east edge, from the south corner, pins facing west
set fifo_x [expr {$core_x1 - [width [lindex $fifo 0]]}]
set y $core_y0
foreach name $fifo {
  place $name $fifo_x $y R0
  set y [expr {$y + [height $name]}]
}

# Place basis and band memories flush with the south edge, in mirrored pairs facing a shared channel
# Basis pairs go west, under the blend unit, and the band pair next, under the interpolator. The space left
# before the FIFO is shared out evenly between the three gaps.
set basis_width [width [lindex $basis 0]]
set band_width [width [lindex $band 0]]
set basis_pair [expr {2 * $basis_width + $pin_channel}]
set band_pair [expr {2 * $band_width + $pin_channel}]
set south_gap [expr {($fifo_x - $core_x0 - 2 * $basis_pair - $band_pair) / 3}]
set x $core_x0
foreach {left right} $basis {
  place $left $x $core_y0 MY
  place $right [expr {$x + $basis_width + $pin_channel}] $core_y0 R0
  set x [expr {$x + $basis_pair + $south_gap}]
}
lassign $band left right
place $left $x $core_y0 MY
place $right [expr {$x + $band_width + $pin_channel}] $core_y0 R0

# Block channels narrower than the minimum, between macros and between a macro and the core edge
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set limit [expr {round($min_channel * $dbu)}]
set edges [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked 0
foreach a $boxes {
  lassign $a ax0 ay0 ax1 ay1
  # Macro to macro, east and north of this one
  foreach b $boxes {
    lassign $b bx0 by0 bx1 by1
    set gap_x [expr {$bx0 - $ax1}]
    set overlap_y0 [expr {max($ay0, $by0)}]
    set overlap_y1 [expr {min($ay1, $by1)}]
    if {$gap_x > 0 && $gap_x < $limit && $overlap_y1 > $overlap_y0} {
      odb::dbBlockage_create $block $ax1 $overlap_y0 $bx0 $overlap_y1
      incr blocked
    }
    set gap_y [expr {$by0 - $ay1}]
    set overlap_x0 [expr {max($ax0, $bx0)}]
    set overlap_x1 [expr {min($ax1, $bx1)}]
    if {$gap_y > 0 && $gap_y < $limit && $overlap_x1 > $overlap_x0} {
      odb::dbBlockage_create $block $overlap_x0 $ay1 $overlap_x1 $by0
      incr blocked
    }
  }
  # Macro to core edge
  lassign $edges ex0 ey0 ex1 ey1
  if {$ax0 - $ex0 > 0 && $ax0 - $ex0 < $limit} {
    odb::dbBlockage_create $block $ex0 $ay0 $ax0 $ay1
    incr blocked
  }
  if {$ex1 - $ax1 > 0 && $ex1 - $ax1 < $limit} {
    odb::dbBlockage_create $block $ax1 $ay0 $ex1 $ay1
    incr blocked
  }
  if {$ay0 - $ey0 > 0 && $ay0 - $ey0 < $limit} {
    odb::dbBlockage_create $block $ax0 $ey0 $ax1 $ay0
    incr blocked
  }
  if {$ey1 - $ay1 > 0 && $ey1 - $ay1 < $limit} {
    odb::dbBlockage_create $block $ax0 $ay1 $ax1 $ey1
    incr blocked
  }
}
utl::report "Macro placement: [llength $boxes] macros placed, $blocked narrow channels blocked"

