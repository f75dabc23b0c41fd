# Scan flop swap

# OpenROAD's scan_replace fails on this platform, so each plain flop is rebuilt as its scan twin by odb.
# SDFHx1 to x3 share DFFHQNx1 to x3's function with SE low, so only SE and SI are new pins.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set inst_name [$inst getName]

  # Keep synchronizer stages plain, so no chain starts or ends inside a crossing
  set scopes [lrange [split $inst_name .] 0 end-1]
  if {[lsearch -glob $scopes *sync*] >= 0} {
    lappend kept $inst_name
    continue
  }

  # Note the old connections
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    set net [odb::dbNet_create $block "${inst_name}_qn"]
    dict set nets QN $net
  }

  # Replace the instance under its own name
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_en

  # Loop the scan input to the flop's own output until the chains are stitched after placement,
  # so no temporary net spans the die while the placer runs
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::report "Scan swap: $swapped flops now scan flops, [llength $kept] synchronizer flops left plain"
foreach inst_name $kept {
  utl::report "  plain: $inst_name"
}

# Count what is left unscanned, so a new flop type shows up here
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    dict incr plain [$master getName]
  }
}
dict for {master count} $plain {
  utl::report "Scan swap: $count $master not swapped"
}
