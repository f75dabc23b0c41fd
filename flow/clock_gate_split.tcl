# Clock gate split

# Split every clock gate that drives more than 20 registers into gates of at most 20, each placed among
# its own registers, so each needs one buffer level behind it. One gate with hundreds of registers needs a subtree of three or four levels behind
# it, and the tree builder then delays every other branch to match, which costs insertion delay and skew.
set block [ord::get_db_block]
set gate_limit 20
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]

# Halve a list of {iterm x y} along its longer side until every part holds at most the limit
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set added 0
set split 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend sinks [list $iterm $x $y]
    }
  }
  # Give every gate the faster SLVT cell of twice the drive, which the RTL's wrapper leaves to the flow
  $gate swapMaster $gate_master
  if {[llength $sinks] <= $gate_limit} {
    continue
  }
  incr split

  # Keep the first part on the original gate and give every other part its own copy
  set parts [split_sinks $sinks $gate_limit]
  set name [$gate getName]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master ${name}_split$index]
      set net [odb::dbNet_create $block ${name}_split${index}_gclk]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr added
    }
    set xs [lmap sink $part {lindex $sink 1}]
    set ys [lmap sink $part {lindex $sink 2}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::report "Clock gate split: $split of [llength $gates] gates split, $added gates added, at most $gate_limit registers each"

# Buffer the enables, which now reach every copy of their gate from one driver: an enable left on its
# OR3x1 took 504 ps to reach a copy 100 um away
estimate_parasitics -placement
repair_design
