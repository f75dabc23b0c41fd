# Hand-off constraints of one mode

proc stop {message} {
  puts "ERROR $message"
  exit 1
}

foreach name {WRP_MODE WRP_ODB WRP_PARASITICS WRP_SDC_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(WRP_MODE)
set source_sdc constraints/wrp_$mode.sdc
set corners {SS TT FF}
if {[info exists ::env(WRP_NOTE_CORNER)] && $::env(WRP_NOTE_CORNER) ne ""} {
  set corners [list $::env(WRP_NOTE_CORNER)]
}
foreach path [list $::env(WRP_ODB) $source_sdc {*}[lmap corner $corners {file join $::env(WRP_PARASITICS) $corner.spef}]] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM

# Read every corner's cells and the macros' one view. The kit's output-pin timing groups and the macros'
# repeated library names only warn.
suppress_message STA 1212
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  puts "Reading the $corner libraries"
  foreach flavor {L R SL} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_$date
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

puts "Reading $::env(WRP_ODB)"
read_db $::env(WRP_ODB)

# Read the parasitics before the constraints, as sign-off does, so that the reference registers are
# chosen on extracted clock arrivals
foreach corner $corners {
  set spef [file join $::env(WRP_PARASITICS) $corner.spef]
  puts "Reading $spef"
  read_spef -corner $corner $spef
}

# Resolve the mode's constraints with the tree built
set ::clock_tree_built 1
puts "Reading $source_sdc"
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# Write only the mean register arrivals at one corner, in a session with that corner alone. With several
# corners loaded, a clock generated at its registers' own clock pins (scan_link_clk) takes one corner's
# latency at all of them, so the arrivals in the notes come from one session a corner.
if {[llength $corners] == 1} {
  if {![info exists ::env(WRP_NOTES_OUT)] || $::env(WRP_NOTES_OUT) eq ""} {
    stop "WRP_NOTES_OUT is not set"
  }
  set output [open $::env(WRP_NOTES_OUT) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),} $key -> clock
    puts $output "$clock $corners [format %.1f [mean_clock_arrival $clock]]"
  }
  close $output
  puts "Mean register arrivals at $corners written to $::env(WRP_NOTES_OUT)"
  exit 0
}

# Read the mean register arrivals that the sessions of one corner each wrote
if {![info exists ::env(WRP_NOTES_IN)] || $::env(WRP_NOTES_IN) eq ""} {
  stop "WRP_NOTES_IN is not set"
}
foreach path $::env(WRP_NOTES_IN) {
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+) (SS|TT|FF) (-?[0-9.]+)$} $line -> clock corner time]} {
      stop "unread line in $path: $line"
    }
    set arrival($clock,$corner) $time
  }
  close $input
}

# Note each reference register and its clock's mean register arrival at each corner
set notes {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set times {}
  foreach corner $corners {
    if {![info exists arrival($clock,$corner)]} {
      stop "no mean arrival of $clock at $corner in $::env(WRP_NOTES_IN)"
    }
    lappend times "$corner $arrival($clock,$corner)"
  }
  lappend notes "# $clock counts from $label, mean register arrival [join $times {, }] ps"
}
if {![llength $notes]} {
  set notes [list "# No port delay counts from a reference register."]
}

set raw $::env(WRP_SDC_OUT).raw
write_sdc -no_timestamp -digits 4 $raw

# Prefix the title, the units and the resolved references
set input [open $raw]
set body [read $input]
close $input
file delete $raw
if {[regexp -line {^\s*source\s|at_mean_arrival} $body]} {
  stop "written constraints still call the helper"
}
set output [open $::env(WRP_SDC_OUT) w]
puts $output "# Helsingor-WRP $mode mode, resolved on [file tail $::env(WRP_ODB)] (ps, fF)"
puts $output "#"
puts $output "# A port delay with -reference_pin counts from the clock arrival at that register, which lies"
puts $output "# near the mean of its tree at SS, TT and FF."
foreach note $notes {
  puts $output $note
}
puts $output "set_units -time ps -capacitance fF"
puts -nonewline $output $body
close $output
puts "Constraints written to $::env(WRP_SDC_OUT)"

# Write the timing model's copy. It leaves out set_driving_cell, because the model would count the clock
# port's driving cell into every arc, and the lane clocks, because a generated clock on an output port
# makes the model time that port from itself. Without them the lane clocks are core_clk arcs like their data.
if {[info exists ::env(WRP_MODEL_SDC_OUT)] && $::env(WRP_MODEL_SDC_OUT) ne ""} {
  set kept {}
  set dropped 0
  foreach line [split $body "\n"] {
    if {[regexp {^set_driving_cell|^create_generated_clock -name lnk_clk|^set_clock_uncertainty .* lnk_clk[0-2]$|get_clocks \{lnk_clk[0-2]\}} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {[regexp -line {get_clocks \{lnk_clk|^set_driving_cell} [join $kept "\n"]]} {
    stop "the model's constraints still hold a lane clock or a driving cell"
  }
  set output [open $::env(WRP_MODEL_SDC_OUT) w]
  puts $output "# Helsingor-WRP timing model constraints, $mode mode without driving cells and lane clocks"
  puts $output [join $kept "\n"]
  close $output
  puts "Model constraints written to $::env(WRP_MODEL_SDC_OUT) ($dropped lines left out)"
}
