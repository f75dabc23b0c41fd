# Odd link parity ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Read sign-off's parasitics
read_spef -corner slow $::env(WRP_ECO_SPEF)/SS.spef
read_spef -corner fast $::env(WRP_ECO_SPEF)/FF.spef
set_propagated_clock [all_clocks]

# Find a net's driver pin
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# List a cell's input pins
proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Find the net that a cell drives
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Drop the escapes from a name
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# Name a pin as cell/pin
proc pin_name {iterm} {
  return [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]
}

# Find each lane's launch flop behind its parity pin, through the pin's single-input cells
set lanes {0 1 2}
set launch {}
foreach lane $lanes {
  set bterm [$block findBTerm "lnk_d${lane}\[5\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 930 "Parity ECO: no lane pin lnk_d${lane}\[5\]"
  }
  set net [$bterm getNet]
  while 1 {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      utl::error FLW 931 "Parity ECO: lnk_d${lane}\[5\] has no flop behind it"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      utl::error FLW 931 "Parity ECO: [$inst getName] between lnk_d${lane}\[5\] and its flop has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {![regexp {^u_link\.lnk_d[0-2]\[5\]} [plain_name $inst]]} {
    utl::error FLW 931 "Parity ECO: lnk_d${lane}\[5\] is launched by [plain_name $inst], not by u_link.lnk_d${lane}\[5\]"
  }
  dict set launch $lane $inst
}

# Find the lane word flops, bit 12 * lane + 11 of u_link.lane_word
set word {}
foreach inst [$block getInsts] {
  if {[regexp {^u_link\.lane_word\[([0-9]+)\](\$|$)} [plain_name $inst] match bit]} {
    dict lappend word $bit $inst
  }
}
foreach lane $lanes {
  set bit [expr {12 * $lane + 11}]
  if {![dict exists $word $bit] || [llength [dict get $word $bit]] != 1} {
    utl::error FLW 932 "Parity ECO: no single register u_link.lane_word\[$bit\] for lane $lane"
  }
}

# Turn a cell output's Liberty function into a Tcl expression
set functions {}
proc cell_function {master pin} {
  global functions
  set key $master/$pin
  if {![dict exists $functions $key]} {
    set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set function [expr {$port eq "" ? "" : [$port function]}]
    if {$function eq ""} {
      utl::error FLW 933 "Parity ECO: no Liberty function for $master/$pin"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* && + ||} $function] {[dict get $pins &]} expression
    dict set functions $key $expression
  }
  return [dict get $functions $key]
}

# Evaluate a net of the cone, with one input pin read inverted
proc net_value {net inputs flipped} {
  if {[dict exists $inputs [$net getName]]} {
    return [dict get $inputs [$net getName]]
  }
  set driver [output_iterm $net]
  set inst [$driver getInst]
  set pins {}
  foreach iterm [input_iterms $inst] {
    set value [net_value [$iterm getNet] $inputs $flipped]
    if {$iterm eq $flipped} {
      set value [expr {!$value}]
    }
    dict set pins [[$iterm getMTerm] getName] $value
  }
  return [expr [subst [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]]
}

# Collect the gates behind a D pin, up to registers and ports, as a dict of gates and a dict of input nets
proc collect_cone {d_pin} {
  set cone {}
  set input_nets {}
  set stack [list [$d_pin getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [output_iterm $net]
    if {[llength [$net getBTerms]] > 0 || $driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      dict set input_nets [$net getName] $driver
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [input_iterms $inst] {
      lappend stack [$iterm getNet]
    }
  }
  return [list $cone $input_nets]
}

# Tabulate a D pin over every state of the named input nets, with one of them or one pin read inverted
proc truth_table {d_pin names flipped_net flipped_pin} {
  set table {}
  for {set state 0} {$state < (1 << [llength $names])} {incr state} {
    set inputs {}
    for {set i 0} {$i < [llength $names]} {incr i} {
      set value [expr {($state >> $i) & 1}]
      if {[lindex $names $i] eq $flipped_net} {
        set value [expr {!$value}]
      }
      dict set inputs [lindex $names $i] $value
    }
    lappend table [net_value [$d_pin getNet] $inputs $flipped_pin]
  }
  return $table
}

# True if a cell is a single-input inverter by its Liberty function
proc is_inverter {inst} {
  set inputs [input_iterms $inst]
  if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
    return 0
  }
  set out [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set expression [cell_function [[$inst getMaster] getName] [[$out getMTerm] getName]]
  set name [[[lindex $inputs 0] getMTerm] getName]
  set pins [dict create $name 0]
  set low [expr [subst $expression]]
  set pins [dict create $name 1]
  set high [expr [subst $expression]]
  return [expr {$low == 1 && $high == 0}]
}

# Find the net of opposite polarity, through the inverter that drives a net or that it drives
proc opposite_net {net} {
  set driver [output_iterm $net]
  if {$driver ne "NULL" && [is_inverter [$driver getInst]]} {
    return [[lindex [input_iterms [$driver getInst]] 0] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_inverter [$iterm getInst]]} {
      set out [output_net [$iterm getInst]]
      if {$out ne "NULL"} {
        return $out
      }
    }
  }
  return NULL
}

# Plan each lane's change. The patched D must equal the old D with the word flop's output inverted, for
# every state of the cone's inputs. Because the launch flop reads the parity bit only in the first unit
# interval, that complements it there alone. A lone inverter serves where it lands on a gate that serves
# the launch flop alone. Where the word's value first passes a gate that also feeds another load (the word
# flop's own hold leg, on this netlist), that gate is copied for the launch flop's leg instead, with the
# word input taken from the net of opposite polarity, so the other load keeps the old gate and value.
set plans {}
foreach lane $lanes {
  set flop [dict get $launch $lane]
  set d_pin [$flop findITerm D]
  set word_flop [lindex [dict get $word [expr {12 * $lane + 11}]] 0]

  # Collect the cone
  lassign [collect_cone $d_pin] cone input_nets
  set word_net ""
  dict for {name driver} $input_nets {
    if {$driver ne "NULL" && [$driver getInst] eq $word_flop} {
      set word_net $name
    }
  }
  if {$word_net eq ""} {
    utl::error FLW 934 "Parity ECO: [plain_name $word_flop] does not reach [plain_name $flop]/D"
  }
  if {[dict size $input_nets] > 12} {
    utl::error FLW 934 "Parity ECO: the cone of [plain_name $flop]/D has [dict size $input_nets] inputs, too many to enumerate"
  }
  set names [dict keys $input_nets]
  set expected [truth_table $d_pin $names $word_net NULL]
  utl::report "Parity ECO: lane $lane, [dict size $cone] gates between [dict size $input_nets] inputs and [plain_name $flop]/D"

  # Mark the gates that serve the launch flop alone
  set exclusive {}
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $cone {
      if {[dict exists $exclusive $name]} {
        continue
      }
      set net [output_net $inst]
      set own [expr {[llength [$net getBTerms]] == 0}]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $d_pin && ![dict exists $exclusive [[$iterm getInst] getName]]} {
          set own 0
        }
      }
      if {$own} {
        dict set exclusive $name 1
        set grown 1
      }
    }
  }

  # Order the nets by their distance from the word flop
  set distance [dict create $word_net 0]
  set grown 1
  while {$grown} {
    set grown 0
    dict for {name inst} $cone {
      set out [output_net $inst]
      foreach iterm [input_iterms $inst] {
        set net [$iterm getNet]
        if {[dict exists $distance [$net getName]]} {
          set step [expr {[dict get $distance [$net getName]] + 1}]
          if {![dict exists $distance [$out getName]] || [dict get $distance [$out getName]] > $step} {
            dict set distance [$out getName] $step
            set grown 1
          }
        }
      }
    }
  }

  # Try a lone inverter on each input of the exclusive gates that carries the word, nearest first
  set candidates {}
  dict for {name inst} $cone {
    if {![dict exists $exclusive $name]} {
      continue
    }
    foreach iterm [input_iterms $inst] {
      if {[dict exists $distance [[$iterm getNet] getName]]} {
        lappend candidates [list [dict get $distance [[$iterm getNet] getName]] $iterm]
      }
    }
  }
  set valid ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set iterm [lindex $candidate 1]
    if {[truth_table $d_pin $names "" $iterm] eq $expected} {
      set valid $iterm
      break
    }
  }
  if {$valid ne ""} {
    utl::report "Parity ECO: lane $lane takes an inverter at [pin_name $valid] ([[[$valid getInst] getMaster] getName]), net [[$valid getNet] getName]"
    dict set plans $lane [dict create kind inverter pin $valid names $names expected $expected]
    continue
  }

  # Find the one gate on the word's path that also feeds a load outside the cone
  set shared {}
  dict for {name inst} $cone {
    set net [output_net $inst]
    if {[dict exists $exclusive $name] || ![dict exists $distance [$net getName]]} {
      continue
    }
    set outside [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $d_pin && ![dict exists $cone [[$iterm getInst] getName]]} {
        set outside 1
      }
    }
    if {$outside} {
      lappend shared $inst
    }
  }
  if {[llength $shared] != 1} {
    set listed [join [lmap inst $shared {plain_name $inst}] {, }]
    utl::error FLW 935 "Parity ECO: lane $lane: no inverter gives the patched function, and the word reaches [plain_name $flop]/D through [llength $shared] shared gates ($listed), not one"
  }
  set gate [lindex $shared 0]
  set word_pins [lmap iterm [input_iterms $gate] {expr {[dict exists $distance [[$iterm getNet] getName]] ? $iterm : [continue]}}]
  if {[llength $word_pins] != 1} {
    utl::error FLW 935 "Parity ECO: lane $lane: [llength $word_pins] inputs of [plain_name $gate] carry the word, not one"
  }
  set word_pin [lindex $word_pins 0]

  # Split the shared gate's loads into the launch flop's leg and the rest
  set leg {}
  set others {}
  foreach iterm [[output_net $gate] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$iterm eq $d_pin || [dict exists $cone [[$iterm getInst] getName]]} {
      lappend leg $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $leg] != 1 || [llength $others] == 0 || [llength [[output_net $gate] getBTerms]] > 0} {
    utl::error FLW 935 "Parity ECO: lane $lane: [plain_name $gate] drives [llength $leg] pins toward [plain_name $flop]/D and [llength $others] others, not one and some"
  }

  # Find the word input's opposite polarity
  set opposite [opposite_net [$word_pin getNet]]
  if {$opposite eq "NULL"} {
    utl::error FLW 936 "Parity ECO: lane $lane: no inverter beside net [[$word_pin getNet] getName] at [pin_name $word_pin] gives its opposite polarity"
  }
  utl::report "Parity ECO: lane $lane: no inverter gives the patched function. [plain_name $gate] ([[$gate getMaster] getName]) drives [pin_name [lindex $leg 0]] and also [join [lmap iterm $others {pin_name $iterm}] {, }], so it is copied with [[$word_pin getMTerm] getName] on [$opposite getName] in place of [[$word_pin getNet] getName]"
  dict set plans $lane [dict create kind copy gate $gate pin $word_pin leg [lindex $leg 0] others $others \
    opposite $opposite names $names expected $expected]
}

# Report the launch flops' D pins at both corners
proc lane_report {when} {
  global launch
  set pins [lmap {lane flop} $launch {sta::find_pin [$flop getName]/D}]
  utl::report "Parity ECO: launch flop D pins $when"
  foreach corner {slow fast} {
    report_checks -to $pins -corner $corner -path_delay min_max -group_path_count 3 -format end -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
lane_report before

# Take the fillers out and record every cell's place, so that a cell that legalization moves is seen
remove_fillers
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# Open an incremental global route with the flow's layer adjustments
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Make the changes, each new cell placed on the cell that it feeds
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set touched {}
set added {}
dict for {lane plan} $plans {
  set new_net [odb::dbNet_create $block eco_parity_net_$lane]
  dict set touched [$new_net getName] 1
  if {[dict get $plan kind] eq "inverter"} {
    set iterm [dict get $plan pin]
    set old_net [$iterm getNet]
    set cell [odb::dbInst_create $block $inverter_master eco_parity_inverter_$lane]
    $iterm disconnect
    $iterm connect $new_net
    [$cell findITerm A] connect $old_net
    [$cell findITerm Y] connect $new_net
    $cell setLocation {*}[[$iterm getInst] getLocation]
    dict set touched [$old_net getName] 1
  } else {
    set gate [dict get $plan gate]
    set leg [dict get $plan leg]
    set cell [odb::dbInst_create $block [$gate getMaster] eco_parity_copy_$lane]
    foreach iterm [input_iterms $gate] {
      set net [expr {$iterm eq [dict get $plan pin] ? [dict get $plan opposite] : [$iterm getNet]}]
      [$cell findITerm [[$iterm getMTerm] getName]] connect $net
      dict set touched [$net getName] 1
    }
    [$cell findITerm [[[output_iterm [output_net $gate]] getMTerm] getName]] connect $new_net
    dict set touched [[$leg getNet] getName] 1
    $leg disconnect
    $leg connect $new_net
    $cell setLocation {*}[[$leg getInst] getLocation]
  }
  $cell setPlacementStatus PLACED
  dict set added $lane $cell
}
global_connect

# Check each lane's patched function on the edited netlist, and that the shared gate's other loads kept it
dict for {lane plan} $plans {
  set d_pin [[dict get $launch $lane] findITerm D]
  lassign [collect_cone $d_pin] cone input_nets
  foreach name [dict keys $input_nets] {
    if {$name ni [dict get $plan names]} {
      utl::error FLW 937 "Parity ECO: lane $lane: the edited cone of [plain_name [dict get $launch $lane]]/D reads net $name, which the old one did not"
    }
  }
  if {[truth_table $d_pin [dict get $plan names] "" NULL] ne [dict get $plan expected]} {
    utl::error FLW 937 "Parity ECO: lane $lane: the edited [plain_name [dict get $launch $lane]]/D differs from the patched function"
  }
  if {[dict get $plan kind] eq "copy"} {
    set net [output_net [dict get $plan gate]]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[lsort $loads] ne [lsort [dict get $plan others]]} {
      utl::error FLW 937 "Parity ECO: lane $lane: [plain_name [dict get $plan gate]] no longer drives exactly its other loads"
    }
  }
  utl::report "Parity ECO: lane $lane patched function holds over [llength [dict get $plan expected]] input states"
}

# Legalize the new cells around every other cell, locked where it stands
set status {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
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
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  utl::error FLW 938 "Parity ECO: legalization moved [llength $moved] cells, first [lrange $moved 0 4]"
}

# Report where the new cells stand
set dbu [$block getDbUnitsPerMicron]
dict for {lane cell} $added {
  lassign [$cell getLocation] x y
  set plan [dict get $plans $lane]
  set feeds [expr {[dict get $plan kind] eq "copy" ? [pin_name [dict get $plan leg]] : [pin_name [dict get $plan pin]]}]
  utl::report "Parity ECO: lane $lane [dict get $plan kind] [$cell getName] ([[$cell getMaster] getName]) at [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um, driving $feeds"
}

# Take the wires off the changed nets and route them globally
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_parity.rpt

# Check that no other net lost its wire
set unwired {}
dict for {name value} $wired {
  if {![dict exists $touched $name] && [[$block findNet $name] getWire] eq "NULL"} {
    lappend unwired $name
  }
}
if {[llength $unwired] > 0} {
  utl::error FLW 939 "Parity ECO: global routing took the wires off [llength $unwired] more nets, first [lrange $unwired 0 4]"
}

# Report the launch flops again. The new and rewired nets have no parasitics in this session, so their
# wires are missing from these figures; the routed database must be extracted for the real ones.
lane_report after

# Write the checkpoint for flow/eco_route.tcl
write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
set list [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
utl::report "Parity ECO: [dict size $added] cells added, [dict size $touched] nets listed for routing: [lsort [dict keys $touched]]"
