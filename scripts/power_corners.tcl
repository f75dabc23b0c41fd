# Block power at one corner

# Fail the session with a message
proc stop {message} {
  puts "ERROR $message"
  exit 1
}

# Check the inputs
foreach name {WRP_CORNER WRP_ODB WRP_SIGNOFF WRP_POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(WRP_CORNER)
if {$corner ni {SS TT FF}} {
  stop "corner $corner is not SS, TT or FF"
}
set root [file normalize [file join [file dirname [info script]] ..]]
set sdc $root/constraints/wrp_func.sdc
set spef [file join $::env(WRP_SIGNOFF) parasitics $corner.spef]
set activity_file [file join $::env(WRP_SIGNOFF) activity activity.tcl]
foreach path [list $::env(WRP_ODB) $sdc $spef $activity_file] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# Take the macros' full-rate power from the specification (mW)
set macro_mw [dict create fakeregfile_128x64 1.2 fakeram_256x64 2.0 fakeram7_64x256 2.5]

# Read this corner's cells and the macros' one view
puts "Reading the $corner libraries"
suppress_message STA 1212
foreach flavor {L R SL} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set library $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$date
    if {![file exists $library]} {
      stop "no Liberty file $library"
    }
    read_liberty $library
  }
}
foreach macro [dict keys $macro_mw] {
  read_liberty $lib_dir/$macro.lib
}

puts "Reading $::env(WRP_ODB)"
read_db $::env(WRP_ODB)

# Read the functional constraints with the tree built, then the parasitics
# The SPEF comes after the SDC, because a set_load read after the SPEF is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
puts "Reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Reading $spef"
read_spef $spef

# Count the macros and add up their specified power
set macro_count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_mw $master]} {
    stop "macro [$inst getName] is a $master, which has no specified power"
  }
  dict incr macro_count $master
}
if {![dict size $macro_count]} {
  stop "the database holds no macro"
}
set macro_specified 0.0
dict for {master count} $macro_count {
  set macro_specified [expr {$macro_specified + $count * [dict get $macro_mw $master]}]
  puts "Macros: $count $master at [dict get $macro_mw $master] mW"
}

# Parse the workload activity, one pin or port a line (transitions per second, duty)
# Take only the data lines, because the loop at the end of the file is sign-off's own and is not run here.
puts "Reading $activity_file"
set input [open $activity_file]
set entries 0
while {[gets $input line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> escaped density duty]} {
    set activity([subst -nocommands -novariables $escaped]) [list $density $duty]
    incr entries
  }
}
close $input
if {!$entries} {
  stop "$activity_file holds no pin activity"
}
puts "Activity entries: $entries"

# Annotate every pin and input port by its name in the file, which uses dots for slashes
# Densities go in per ns. The clock ports keep their clocks' own activity, which the command requires.
set_cmd_units -time ns
set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_property $pin direction] ni {power ground}} {
    lappend missing [get_full_name $pin]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ne "input" || $name in $clock_ports} {
    continue
  }
  set key [string map {\\ {}} $name]
  if {[info exists activity($key)]} {
    lassign $activity($key) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    lappend missing $name
  }
}
puts "Annotated pins and ports: $annotated"
if {!$annotated} {
  stop "no pin or port matched a name in $activity_file"
}
if {[llength $missing]} {
  stop "[llength $missing] pins or ports have no activity, first [lrange $missing 0 4]"
}

# Check the annotation as the power engine sees it
# Output ports and clock ports may stay unannotated, since the power of a net is taken at its driver.
set listing [file rootname $::env(WRP_POWER_TABLE)]_[string tolower $corner]_annotation.txt
report_activity_annotation -report_unannotated > $listing
set counts [dict create]
set unannotated {}
set input [open $listing]
while {[gets $input line] >= 0} {
  if {[regexp {^(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    dict set counts $origin $count
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unannotated $name
  }
}
close $input
puts "Activity origins: $counts"
if {[dict size [dict remove $counts unannotated]] == 0} {
  stop "no pin carries the workload's activity (see $listing)"
}
set wrong {}
foreach name $unannotated {
  set port [get_ports -quiet $name]
  if {$port eq "" || ([get_property $port direction] eq "input" && $name ni $clock_ports)} {
    lappend wrong $name
  }
}
if {[llength $wrong]} {
  stop "[llength $wrong] pins or input ports are unannotated, first [lrange $wrong 0 4] (see $listing)"
}

# Report the power by group
set report [file rootname $::env(WRP_POWER_TABLE)]_[string tolower $corner].rpt
puts "Writing $report"
report_power -digits 6 > $report
set rows [dict create]
set input [open $report]
while {[gets $input line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set rows $group [list $internal $switching $leakage $total]
  }
}
close $input
foreach group {Clock Macro Total} {
  if {![dict exists $rows $group]} {
    stop "the power report has no $group line"
  }
}

# Replace the macros' Liberty power by their specified power (W to mW)
# The clock network is a share of the three logic figures, not an addition to them.
lassign [lmap value [dict get $rows Total] {expr {$value * 1e3}}] internal switching leakage total
lassign [lmap value [dict get $rows Macro] {expr {$value * 1e3}}] macro_internal macro_switching macro_leakage macro_total
set clock_network [expr {[lindex [dict get $rows Clock] 3] * 1e3}]
set figures [dict create \
  logic_internal_mw [expr {$internal - $macro_internal}] \
  switching_mw [expr {$switching - $macro_switching}] \
  leakage_mw [expr {$leakage - $macro_leakage}] \
  clock_network_mw $clock_network \
  macro_liberty_excluded_mw $macro_total \
  macro_specified_mw $macro_specified]
dict set figures block_total_mw [expr {$total - $macro_total + $macro_specified}]
dict for {name value} $figures {
  if {![string is double -strict $value] || $value <= 0} {
    stop "$name is $value"
  }
  puts [format "%-26s %9.3f" $name $value]
}

# Merge this corner's row into the table, in corner order
set header [list corner {*}[dict keys $figures]]
set lines [dict create]
if {[file exists $::env(WRP_POWER_TABLE)]} {
  set input [open $::env(WRP_POWER_TABLE)]
  gets $input old_header
  if {$old_header ne [join $header \t]} {
    stop "$::env(WRP_POWER_TABLE) has another header"
  }
  while {[gets $input line] >= 0} {
    dict set lines [lindex [split $line \t] 0] $line
  }
  close $input
}
dict set lines $corner [join [list $corner {*}[lmap value [dict values $figures] {format %.3f $value}]] \t]
set output [open $::env(WRP_POWER_TABLE) w]
puts $output [join $header \t]
foreach known {SS TT FF} {
  if {[dict exists $lines $known]} {
    puts $output [dict get $lines $known]
  }
}
close $output
puts "Power at $corner written to $::env(WRP_POWER_TABLE)"
