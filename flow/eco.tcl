# Post-route repair: one ECO round on the routed database, timed with the parasitics that sign-off extracted
# from it. It repairs slew, setup and hold as the stages after the tree and after global routing do, moves
# only the new and changed cells, and takes the wires off every net on them or with changed pins, which it
# routes globally. The edited database is written as 5_4_eco_edit.odb with those nets listed in
# 5_4_eco_nets.txt, and eco_route.tcl routes them in detail. WRP_ECO_SPEF names the folder with SS.spef and
# FF.spef.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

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

remove_fillers
global_route -start_incremental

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

# Design rules, setup, then hold. The link flops stay held for design and setup repair, and are released
# for hold repair alone, which only adds buffers ahead of loads (the tree step says why).
set held_flops {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [[$inst getMaster] isSequential]} {
    lappend held_flops $inst
  }
}
repair_design_helper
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

# Legalize the new and resized cells around the others, which are locked where they stand
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient nets
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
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
utl::report "ECO: $changed instances new or changed, $removed removed, $reconnected more nets with changed pins, $rewired nets rewired"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
