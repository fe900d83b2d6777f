# Leaf net splitting, for the tree stage (flow/cts.tcl) and the ECO's clock-pin slew step
# (flow/eco.tcl)

# the register sinks of a leaf net with their locations, or none when a buffer does not drive it
proc leaf_sinks {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  return $sinks
}

# half the perimeter of the sinks' bounding box, in um
proc sinks_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The half of a leaf's registers on the far side of the median, along the longer side of their box,
# gets a leaf buffer of its own.
proc split_leaf {leaf sinks name} {
  set block [ord::get_db_block]
  set driver [$leaf getFirstOutput]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set driver_position [lindex [[$driver getInst] getLocation] [expr {$axis - 1}]]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set far [expr {abs([lindex $low 0 $axis] - $driver_position) > abs([lindex $high end $axis] - $driver_position) ? $low : $high}]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_$name"]
  set net [odb::dbNet_create $block "clknet_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach sink $far {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    incr x_sum $x
    incr y_sum $y
  }
  $buffer setLocation [expr {$x_sum / [llength $far]}] [expr {$y_sum / [llength $far]}]
  $buffer setPlacementStatus PLACED
}
