# Functional timing at the slow corner

# Read the slow corner alone, so every figure is the SS one
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(WRP_ODB)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/rc.tcl

# Read the functional constraints as sign-off does, with the tree once it is built
if {[info exists ::env(WRP_TREE_BUILT)] && $::env(WRP_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc constraints/wrp_func.sdc
estimate_parasitics -placement

# Summary over all paths
puts "Timing of $::env(WRP_ODB), func, SS 0.63 V 100 C, placement parasitics"
report_wns
report_tns
report_worst_slack -min

# Slack by clock group
# The lane clocks are timed without their divider's delay until the tree is built, so the link figures
# before the tree are not the link's real margin.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set clock [get_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  if {![dict exists $groups $clock]} {
    dict set groups $clock [list $slack 0.0 0]
  }
  lassign [dict get $groups $clock] worst total count
  dict set groups $clock [list [expr {min($worst, $slack)}] [expr {$total + $slack}] [expr {$count + 1}]]
}
puts [format "%-10s %10s %12s %8s" group wns_ps tns_ps failing]
set core_worst 0.0
set core_total 0.0
dict for {clock figures} $groups {
  lassign $figures worst total count
  puts [format "%-10s %10.1f %12.1f %8d" $clock $worst $total $count]
  if {![string match lnk_clk* $clock]} {
    set core_worst [expr {min($core_worst, $worst)}]
    set core_total [expr {$core_total + $total}]
  }
}
puts [format "without the lane clocks: wns %.1f ps, tns %.1f ps" $core_worst $core_total]

# Worst paths
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
foreach clock {core_clk fab_clk reg_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -fields {fanout} -digits 1
}
report_checks -path_delay max -group_path_count 30 -format end
