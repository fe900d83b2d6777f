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

# Split each listed leaf net ({name slew pins} entries from flow/clock_slew.tcl) as split_leaf does,
# naming the new buffers clkbuf_PREFIX_N, and place the new buffers with every other cell locked.
# Returns the nets whose wires no longer fit: each split leaf, its parent and the new leaf.
proc split_listed_leaves {entries prefix} {
  set block [ord::get_db_block]
  set split_nets {}
  set new_insts {}
  foreach entry $entries {
    lassign $entry name slew count
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name from the clock slew list"
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 4} {
      puts "ECO: $name ([format %.1f $slew] ps at TT) has [llength $sinks] sinks and is not split"
      continue
    }
    set index [llength $new_insts]
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    split_leaf $net $sinks "${prefix}_$index"
    lappend split_nets $net $parent [$block findNet "clknet_${prefix}_$index"]
    lappend new_insts [$block findInst "clkbuf_${prefix}_$index"]
    puts [format "ECO: %s, %d pins up to %.1f ps at TT, %d registers over %.1f um, split" \
            $name $count $slew [llength $sinks] [sinks_span $sinks]]
  }
  if {[llength $new_insts] == 0} {
    return {}
  }
  join_fence_groups $new_insts
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $split_nets
}
