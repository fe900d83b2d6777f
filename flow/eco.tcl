# ECO on the routed database: one corner a session, one detailed route at the end
#
#   ECO_STEP  input          corner  repairs                                   output
#   setup     5_2_route      SS      slew and capacitance, setup in FULL (5 ps)  5_3_eco_setup
#   hold      5_3_eco_setup  FF      hold in FULL (5 ps), then SHIFT (15 ps)    5_5_eco_hold
#
# Each session extracts the routed wires (the kit has one set of extraction rules) and reads the
# constraints with the clock tree built, as sign-off does. A change is placed with the unchanged cells
# locked, the nets whose pins changed or moved lose their detailed wires, and an incremental global
# route gives them guides. The setup session stops there; the hold session then routes every net
# that has no wires, its own and the setup session's, in one detailed route. A session whose
# figures all meet their margins changes nothing.
#
# Why these repairs (sign-off on r3's final layout): nine long nets into output port buffers had up
# to 370 ps of slew at SS against 320; hold missed by 9.5 ps in FULL at FF on scan inputs (SI) of
# flip-flops, which FULL times with scan_en low; and in SHIFT the scan_in ports into each chain's first
# flip-flop missed by up to 36 ps at SS and 28 ps at FF. FULL cuts those ports (set_false_path -from
# scan_in), so no earlier stage repaired them. SHIFT's margin at FF is 15 ps to cover SS, where the
# added buffers are slower by about the ratio of the corners' delays.
#
# The hold session reads FULL, repairs, then reads SHIFT over it and removes FULL's cut of the scan
# inputs (unset_path_exceptions); FULL's remaining exceptions touch only crossings and asynchronous
# ports, which no scan path uses. Nets that the setup session rerouted have no wires in the hold session, so their
# hold delays are read without wire load, which errs on the side of more repair.

set step $::env(ECO_STEP)
switch $step {
  setup {
    set stage_input $::env(FLOW_DIR)/results/5_2_route.odb
    set corners {SS}
    set stage_output 5_3_eco_setup
  }
  hold {
    set stage_input $::env(FLOW_DIR)/results/5_3_eco_setup.odb
    set corners {FF}
    set stage_output 5_5_eco_hold
  }
  default {
    error "ECO_STEP must be setup or hold, not '$step'"
  }
}
set mode full
# The constraints are read by load.tcl, with port delays taken from the built tree.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set corner [lindex $corners 0]

proc extract {} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # the SPEF is read back so that every routed net carries the extracted values
  set spef [file join $::env(FLOW_DIR) results eco_$::step.spef]
  write_spef $spef
  read_spef $spef
}

proc slack_ps {kind} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd [expr {$kind eq "setup" ? "max" : "min"}]]]
  puts "ECO $::step: mode $::mode, corner $::corner: worst $kind slack [format %.1f $slack] ps"
  if {$kind eq "setup"} { report_tns } else { report_tns -min }
  return $slack
}

proc worst_paths {kind} {
  report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 5 -format end
}

# pins and places of every net, to find the nets that a repair touched
proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                     [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  return [lsort $items]
}

proc signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}

proc masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

set_propagated_clock [all_clocks]
extract

# what to repair
set work {}
if {$step eq "setup"} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ECO $step: $electrical slew and capacitance misses at $corner"
  if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -violators
    lappend work design
  }
  if {[slack_ps setup] < 5.0} {
    worst_paths setup
    lappend work setup
  }
} else {
  if {[slack_ps hold] < 5.0} {
    worst_paths hold
    lappend work hold_full
  }
}

set old [signatures]
set old_masters [masters]
global_route -start_incremental
foreach item $work {
  switch $item {
    design { repair_design -slew_margin 10 -cap_margin 10 }
    setup { repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 72 }
    hold_full { repair_timing -hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 5 }
  }
}

# SHIFT, over FULL in the same session
if {$step eq "hold"} {
  set mode shift
  read_sdc constraints/shift.sdc
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  set_propagated_clock [all_clocks]
  if {[slack_ps hold] < 15.0} {
    worst_paths hold
    repair_timing -hold -hold_margin 15 -max_utilization 72 -max_buffer_percent 5
    lappend work hold_shift
  }
}

# The hold session also routes what the setup session left without wires.
set unrouted [expr {$step eq "hold" && ![design_is_routed]}]
if {![llength $work] && !$unrouted} {
  puts "ECO $step: every figure meets its margin; the database passes unchanged"
  write_db $results/$stage_output.odb
  exit
}

# Only new and resized cells move: the others are locked while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets that are new, or whose pins changed, moved or were resized, lose their detailed wires.
set changed 0
set new [signatures]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $old $name] || [dict get $old $name] ne [dict get $new $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "ECO $step: repaired [join $work {, }]; $changed nets lose their wires"
global_route -end_incremental -congestion_report_file $reports/${stage_output}_congestion.rpt
global_connect

# ECO_SKIP_ROUTE=1 stops before detailed routing, for trials of the repairs alone.
if {[info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE) eq "1"} {
  puts "ECO $step: detailed routing skipped (ECO_SKIP_ROUTE=1); the database is not routed"
} elseif {$step eq "hold"} {
  detailed_route \
    -output_drc $reports/${stage_output}_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter 64 \
    -verbose 1
  if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
  }
  # the result in SHIFT, with the new wires
  extract
  slack_ps hold
}
report_design_area
write_db $results/$stage_output.odb
