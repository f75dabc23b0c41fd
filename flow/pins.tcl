# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 902 "Pin placement: no port matches $patterns"
  }
  return [lsort -dictionary $names]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Find the heights that the macro placement leaves open on the west and east edges
set band_height [lindex [master_size fakeram7_64x256] 1]
set bank_height [lindex [master_size fakeregfile_128x64] 1]
set west_low [expr {[$core yMin] / double($dbu) + $band_height + 2.0}]
set cache_low [expr {[$core yMax] / double($dbu) - $::env(WRP_FETCH_STRIP) - $bank_height}]

# North: AXI read master, pose stream, the fabric clock and reset
set_io_pin_constraint -region top:* -pin_names [ports_matching {axi_* pose_* fab_clk fab_rst_n}]

# West: register port, its reset and scan, between the south memories and the cache
set west_region "left:[format %.2f $west_low]-[format %.2f [expr {$cache_low - 2.0}]]"
set_io_pin_constraint -region $west_region -pin_names [ports_matching {reg_* scan_*}]

# East: lanes in the PHY's order, each lane clock amid its six data pins, core_clk and its reset just south
# The pins sit 1.08 um (four rows) apart on M4 tracks, so every launch flop gets a row of its own.
set pitch 1.08
set track_offset 0.012
set track_pitch 0.048
set east_pins {}
foreach lane {0 1 2} {
  lappend east_pins "lnk_d${lane}\[5\]" "lnk_d${lane}\[4\]" "lnk_d${lane}\[3\]" lnk_clk$lane \
    "lnk_d${lane}\[2\]" "lnk_d${lane}\[1\]" "lnk_d${lane}\[0\]"
}
lappend east_pins core_clk core_rst_n
set fifo_top [expr {[$core yMin] / double($dbu) + 2 * $bank_height}]
set middle [expr {($fifo_top + $cache_low) / 2}]
set y [expr {$middle + $pitch * ([llength $east_pins] - 1) / 2.0}]
foreach name $east_pins {
  set track_y [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $track_y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
utl::report "Pin placement: [llength $east_pins] east pins from [format %.3f [expr {$middle + $pitch * ([llength $east_pins] - 1) / 2.0}]] um down"
