# Clock and link arrivals at one corner

# Fail the session with a message
proc stop {message} {
  puts "ERROR $message"
  exit 1
}

foreach name {WRP_CORNER WRP_ODB WRP_ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(WRP_CORNER)
set spef [expr {[info exists ::env(WRP_SPEF)] ? $::env(WRP_SPEF) : ""}]
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read this corner's cells and the macros' one view
# The kit also ships a later SIMPLE_RVT_FF file (250407); the platform and sign-off read the 211120 set.
puts "Reading the $corner libraries"
set libraries {}
foreach flavor {L R SL} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$date
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty file $library"
  }
  read_liberty $library
}

puts "Reading $::env(WRP_ODB)"
if {![file exists $::env(WRP_ODB)]} {
  stop "no database $::env(WRP_ODB)"
}
read_db $::env(WRP_ODB)
set block [ord::get_db_block]

# Check that every cell with a function has a timing view
set missing {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[sta::find_liberty_cell $master] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  stop "no $corner timing view for [join $missing {, }]"
}

# Read the functional constraints with the tree built, then the parasitics
# The SPEF comes after the SDC, because a set_load read after the SPEF is timed wrongly until the SPEF is read again.
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/wrp_func.sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  puts "Estimating parasitics from placement"
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if {![file exists $spef]} {
    stop "no SPEF $spef"
  }
  puts "Reading $spef"
  read_spef $spef
  set parasitics "read from $spef"

  # Check that every net with a load has its parasitics; tree dummy loads and spare outputs drive none
  set listing [file rootname $::env(WRP_ARRIVALS)]_unannotated.txt
  report_parasitic_annotation -report_unannotated > $listing
  set loaded {}
  set listed 0
  set file [open $listing]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      stop "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                       [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend loaded $name
    }
  }
  close $file
  if {[llength $loaded]} {
    stop "[llength $loaded] loaded nets have no parasitics in $spef, first [lrange $loaded 0 4]"
  }
  puts "  $listed unannotated drivers, none with a load"
  set parasitics "$parasitics ($listed drivers without parasitics, none with a load)"
}

# Zero the lane clocks' uncertainty and the link's output delays, so that each check's slack is the
# data-to-clock offset itself, with OCV and reconvergence credit: setup slack is minus the latest offset,
# hold slack the earliest.
set_clock_uncertainty -setup 0 [get_clocks {lnk_clk0 lnk_clk1 lnk_clk2}]
set_clock_uncertainty -hold 0 [get_clocks {lnk_clk0 lnk_clk1 lnk_clk2}]
foreach lane {0 1 2} {
  set data [get_ports "lnk_d${lane}[*]"]
  if {[llength $data] != 6} {
    stop "lane $lane has [llength $data] data ports, expected 6"
  }
  set_output_delay -clock lnk_clk$lane -max 0 $data
  set_output_delay -clock lnk_clk$lane -min 0 $data
  set_output_delay -clock lnk_clk$lane -clock_fall -max 0 -add_delay $data
  set_output_delay -clock lnk_clk$lane -clock_fall -min 0 -add_delay $data
}
puts "Updating timing"
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set out [open $::env(WRP_ARRIVALS) w]
puts $out "corner\t$corner"
puts $out "database\t$::env(WRP_ODB)"
puts $out "parasitics\t$parasitics"
set unit 1e-12

# Latency of the transition at a vertex, by clock, source edge and side: {clock edge side} -> ps
proc latencies {vertex transition} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark mode]} {
        continue
      }
      if {$mode ne "prop"} {
        stop "$clock is ideal at [get_full_name [$vertex pin]]"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) / $::unit}]
      set key [list $clock $edge $side]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  return $found
}

# Find the edge that a sink acts on, from its clock-to-output or check arcs
proc active_edge {vertex} {
  set edge ""
  set arcs [$vertex out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q" setup hold}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

# Write every clock that reaches a pin, early and late
proc write_latencies {out kind name vertex transition} {
  set times [latencies $vertex $transition]
  set clocks [lsort -unique [lmap key [dict keys $times] {lindex $key 0}]]
  if {![llength $clocks]} {
    puts $out "unclocked\t$kind\t$name"
    return
  }
  foreach clock $clocks {
    foreach edge {rise fall} {
      if {[dict exists $times [list $clock $edge min]] && [dict exists $times [list $clock $edge max]]} {
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $kind $name $clock $transition $edge \
          [dict get $times [list $clock $edge min]] [dict get $times [list $clock $edge max]]]
      }
    }
  }
}

# Register and SRAM clock pins, the tree's sinks
puts "Reading sink arrivals"
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"]] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set cell [[[$pin instance] cell] name]
  set kind [expr {$cell in $macro_masters ? "macro" : "register"}]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    stop "no clock-to-output or check arc at $name"
  }
  write_latencies $out $kind $name $vertex $edge
}
puts "  [dict size $sinks] sinks"

# Core clock arrival at the cells on its port, which holds the SDC's driving cell
set root [[$block findBTerm core_clk] getNet]
if {$root eq "NULL"} {
  stop "the core_clk port has no net"
}
foreach pin [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] {
  foreach edge {rise fall} {
    write_latencies $out port [get_full_name $pin] [lindex [$pin vertices] 0] $edge
  }
}

# Lane clocks at their pins
foreach lane {0 1 2} {
  set pin [sta::get_port_pin_error pin [get_ports lnk_clk$lane]]
  foreach edge {rise fall} {
    write_latencies $out lane lnk_clk$lane [lindex [$pin vertices] 0] $edge
  }
}

# Data-to-clock offsets of every link wire, for each data edge against each lane clock edge
puts "Reading link checks"
foreach lane {0 1 2} {
  foreach port [get_ports "lnk_d${lane}[*]"] {
    set name [get_full_name $port]
    foreach {role side} {setup max hold min} {
      set seen {}
      foreach end [find_timing_paths -path_delay $side -to $port -group_path_count 16 -endpoint_path_count 16] {
        if {![$end is_output_delay]} {
          continue
        }
        set clock [get_name [$end target_clk]]
        if {$clock ne "lnk_clk$lane"} {
          stop "$name is checked against $clock"
        }
        set data [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set strobe [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
        set offset [expr {($role eq "setup" ? -1 : 1) * [$end slack] / $unit}]
        set key $data/$strobe
        if {[dict exists $seen $key]} {
          set offset [expr {$role eq "setup" ? max($offset, [dict get $seen $key]) : min($offset, [dict get $seen $key])}]
        }
        dict set seen $key $offset
      }
      foreach key {rise/rise rise/fall fall/rise fall/fall} {
        if {![dict exists $seen $key]} {
          puts $out "unchecked\t$name\t$role\t$key"
          continue
        }
        lassign [split $key /] data strobe
        puts $out [format "link\t%s\t%d\t%s\t%s\t%s\t%.2f" $name $lane $role $data $strobe [dict get $seen $key]]
      }
    }
  }
}
close $out
puts "Arrivals written to $::env(WRP_ARRIVALS)"
