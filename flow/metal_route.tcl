# Routing beside held wires

# pins and places of every signal net, to find the nets that a change touched
proc pin_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                       [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [list [$bterm getName]]
    }
    dict set result [$net getName] [lsort $items]
  }
  return $result
}

# nets that are new or whose pins changed
proc touched_nets {before after} {
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend touched $name
    }
  }
  return $touched
}

# shapes of every routed wire, supply straps included
proc wire_signatures {} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend shapes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    dict set result [$net getName] $shapes
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    set shapes {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        lappend shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set result [$net getName] $shapes
  }
  return $result
}

# Every routed signal net outside the change is held for the router as a special net, whose special
# wires repeat its own wire's shapes. The router takes special wires as fixed metal, computes no pin
# access for special nets and never rips them up, while the net keeps its own wire untouched. Held
# otherwise, a detailed route in a new session takes in every routed net: on release 1.0's final
# database it assigned tracks to all 648,516 guide wires, grew to 29 GB and stopped with DRT-1231 on
# a scan-enable pin that no change had touched. The router removes a special net's own wire when it writes its
# result, and stops on a special net's guides (DRT-0218), so both are kept aside and given back.
proc hold_wires {touched} {
  global held_guides held_wires
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $touched {
    dict set skip $name 1
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held {}
  set boxes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                        [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    dict set held_guides [$net getName] $guides
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] COREWIRE
        } else {
          # The shape is the metal itself, ends included, so the special wire gets no extension.
          set direction $::odb::dbSBox_VERTICAL
          if {[$shape getDX] >= [$shape getDY]} {
            set direction $::odb::dbSBox_HORIZONTAL
          }
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] COREWIRE $direction
        }
        incr boxes
      }
    }
    $wire detach
    dict set held_wires [$net getName] $wire
    $net setSpecial
    lappend held $net
  }
  puts "Hold: [llength $held] nets held as special wires of $boxes shapes"
  return $held
}

proc release_wires {held} {
  global held_guides held_wires
  set box [odb::new_Rect]
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    [dict get $held_wires [$net getName]] attach $net
    foreach guide [dict get $held_guides [$net getName]] {
      lassign $guide layer via_layer x_low y_low x_high y_high congested jumper term
      $box init $x_low $y_low $x_high $y_high
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
  }
  puts "Hold: [llength $held] nets released"
}

# The router reads the start's pin access and writes its own back. With both in the database it
# crashed: in dbITerm::setAccessPoint when new cells had none, and in its teardown at the end of the
# session when none were new. Every index and access point is therefore cleared, and the router
# computes access afresh for the touched pins only.
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

# Route the touched nets only. Their old wires are removed, global routing gives them new guides,
# and every other wire is held while the detailed router runs.
proc route_touched {touched drc_report} {
  set block [ord::get_db_block]
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  clear_pin_access
  set held [hold_wires $touched]
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  release_wires $held
  return $violations
}
