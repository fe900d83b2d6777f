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
# The detailed route here runs in a session of its own, unlike the ECO's, and on r23 it stopped with
# DRT-1231 (a pin without access point) on scan pins of registers far from the new buffers, one or
# two new pins at each attempt. Each attempt removes the wires of every net named so far and routes
# again; after six attempts every signal wire is removed and the whole block is routed again from
# its guides, which the router has not failed on.

set stage_input $::env(FLOW_DIR)/results/5_3_eco.odb
set spef_in $::env(FLOW_DIR)/results/5_3_eco.spef
source flow/load.tcl
source flow/clock_split.tcl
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
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
}
global_route -end_incremental -congestion_report_file $reports/5_3_leaves_congestion.rpt
# The detailed route of the ECO (flow/eco.tcl, copied here so that the route stage's script stays as
# it is): a pin without access point (DRT-1231), on a net that nothing here touched, loses its net's
# wires and the route runs again, up to five times.
proc route_changed {label route_log drc_report} {
  set block [ord::get_db_block]
  file delete $route_log
  set attempt 0
  set full_route 0
  while 1 {
    sta::redirect_file_append_begin $route_log
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -droute_end_iter 64 \
        -verbose 1
    } message]
    sta::redirect_file_end
    if {!$failed} break
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $full_route} {
      error "$label detailed route stopped with $message (attempt $attempt, see $route_log)"
    }
    incr attempt
    if {$attempt > 6} {
      puts "$label: DRT-1231 after six attempts; every signal wire is removed and the block routed again"
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
      }
      set full_route 1
      continue
    }
    foreach pin_name [lsort -unique $pins] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$label detailed route: no net found for pin $pin_name of DRT-1231"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        puts "$label: DRT-1231 at $pin_name on [$net getName]; its wires are removed"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "$label: detailed route done after $attempt restarts, full route $full_route (router output in $route_log)"
}

if {[llength $new_insts]} {
  route_changed "Leaves" $reports/5_3_leaves_route.txt $reports/5_3_leaves_drc.rpt
  if {![design_is_routed]} {
    error "the design has unrouted nets after the leaf drivers"
  }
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
