# Leaf buffers on a slow tree net get a driver of their own, on the ECO's routed database
#
# On r23's ECO database four leaf buffers of the completion data registers hung on a tree net that
# also carried four delay buffers and a load cell of the tree builder (65.1 fF), 22 um from its
# driver: leaf 208's input saw 78.3 ps of wire delay and 237.9 ps of slew at SS, and its port
# registers stood 61.6 ps after the port mean at FF, over sign-off's 55.6. The leaves and their
# driver were already SLVT, so the clock trim, which only swaps threshold voltage, could not move
# them. Here, each group of leaf buffers (clkbuf_leaf_*) whose input slew at SS is over 150 ps on
# one net gets a BUFx12f SLVT buffer of its own near the group, fed from the same net, so the group's
# long wire and the rest of the net's load no longer share one driver. The new buffer and the changed
# nets are placed and routed incrementally, the result is extracted in a session of its own, and
# the clock trim and port hold stages that follow time it. With no leaf over the limit the stage
# writes the database unchanged.
#
# The detailed route runs in a session of its own, unlike the ECO's. A plain detailed_route there
# takes every routed net in (track assignment over the whole block) and, on r23, stopped with
# DRT-1231 (a pin without access point) on scan pins far from the new buffers, one or two new pins
# at each attempt. The route therefore uses the metal-change stage's procedures
# (flow/metal_route.tcl): every other routed net is held as special wires, the touched nets alone
# are routed, and the stage fails if any wire outside them changed.

set stage_input $::env(FLOW_DIR)/results/5_3_eco.odb
set spef_in $::env(FLOW_DIR)/results/5_3_eco.spef
source flow/load.tcl
source flow/clock_split.tcl
source flow/metal_route.tcl
if {![file exists $spef_in]} {
  error "no extracted parasitics $spef_in"
}
read_spef $spef_in
set ::clock_tree_built 1
read_sdc constraints/full.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set slew_limit 150.0
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
if {$buffer_master eq "NULL"} {
  error "no master BUFx12f_ASAP7_75t_SL"
}

# leaf buffer inputs over the limit, grouped by their net
set groups {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/A]
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    dict lappend groups [[$input getNet] getName] [list $inst $slew]
    puts [format "Leaves: %s input slew %.1f ps at SS on %s" [$inst getName] $slew [[$input getNet] getName]]
  }
}

set new_insts {}
set changed_nets {}
set pins_before [pin_signatures]
set wires_before [wire_signatures]
global_route -start_incremental
set index 0
dict for {net_name members} $groups {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign [[lindex $member 0] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set count [llength $members]
  # a quarter of the way from the group's centre towards the net's driver
  set x [expr {round(0.75 * $x_sum / $count + 0.25 * $driver_x)}]
  set y [expr {round(0.75 * $y_sum / $count + 0.25 * $driver_y)}]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_leaf_driver_$index"]
  set new_net [odb::dbNet_create $block "clknet_leaf_driver_$index"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach member $members {
    set iterm [[lindex $member 0] findITerm A]
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  lappend changed_nets $net $new_net
  puts [format "Leaves: %d leaf buffers on %s get clkbuf_leaf_driver_%d at (%.1f, %.1f) um" \
          $count $net_name $index [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  incr index
}

if {[llength $new_insts]} {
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
  global_connect
  set touched [touched_nets $pins_before [pin_signatures]]
  puts "Leaves: [llength $touched] nets touched: [join [lsort $touched] {, }]"
  set violations [route_touched $touched $reports/5_3_leaves_drc.rpt]
  check_antennas -report_file $reports/5_3_leaves_antennas.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets after the leaf drivers"
  }
  if {$violations > 0} {
    error "the leaf drivers' route left $violations violations ($reports/5_3_leaves_drc.rpt)"
  }
  # A test case may damage the result here (make leaves-bad-case).
  if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "Leaves: applying [file tail $::env(CASE)]"
    source $::env(CASE)
  }
  # Every wire outside the touched nets must be the ECO's, shape by shape.
  set wires_after [wire_signatures]
  set lost {}
  set kept 0
  dict for {name shapes} $wires_before {
    if {$name in $touched || [$block findNet $name] eq "NULL"} continue
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shapes} {
      lappend lost $name
    } else {
      incr kept
    }
  }
  if {[llength $lost]} {
    error "wires changed outside the touched nets: [lrange $lost 0 9]"
  }
  puts "Leaves: $kept other wires kept as they were"
} else {
  global_route -end_incremental
}
puts "Leaves: [llength $new_insts] leaf drivers added"
write_db $results/5_3_leaves.odb

# extraction in a session of its own, as the ECO does
set spef $results/5_3_leaves.spef
file delete $spef
set ::env(STAGE_DB) $results/5_3_leaves.odb
set ::env(SPEF) $spef
exec openroad -no_init -threads 4 -exit flow/spef.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "the extraction of 5_3_leaves.odb wrote no $spef"
}
