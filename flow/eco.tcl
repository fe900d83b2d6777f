# ECO on the routed database: one corner and one mode a session, repair what extraction shows
#
#   ECO_STEP      input              corner  mode   repairs  margin  output
#   setup         5_2_route          SS      full   setup    5 ps    5_3_eco_setup
#   hold_shift    5_3_eco_setup      FF      shift  hold     15 ps   5_4_eco_hold_shift
#   hold_full     5_4_eco_hold_shift FF      full   hold     5 ps    5_5_eco_hold
#
# Each step extracts the routed wires (the kit has one set of extraction rules), reads its mode's
# constraints once, with the clock tree built, as sign-off does, and changes the layout only where
# it misses its margin. A step with nothing to mend writes its input unchanged, so the stage always runs.
# SHIFT has a step of its own because the functional modes cut the scan inputs (set_false_path
# -from scan_in), so no earlier stage repaired their hold: on r3, sign-off found scan_in[11] to
# the first stage of clk_a's reset synchronizer 17.9 ps short of hold in SHIFT at FF, and the scan
# inputs 36 ps short at SS, where the clock tree's spread is wider. The SHIFT step's margin at FF is
# therefore 15 ps: the buffers it adds are slower at SS by about the ratio of the corners' delays.
# The FULL step also repairs the scan inputs (SI) of flip-flops, which FULL times with scan_en low.
#
# A change is routed as an incremental global route followed by detailed routing. Nets whose pins
# were moved, resized or rewired lose their detailed wires first, so that the router draws them anew.

set step $::env(ECO_STEP)
set steps {
  setup      {5_2_route          SS full  setup 5  5_3_eco_setup}
  hold_shift {5_3_eco_setup      FF shift hold  15 5_4_eco_hold_shift}
  hold_full  {5_4_eco_hold_shift FF full  hold  5  5_5_eco_hold}
}
if {![dict exists $steps $step]} {
  error "ECO_STEP must be one of [dict keys $steps], not '$step'"
}
lassign [dict get $steps $step] input corner mode kind margin stage_output
set stage_input $::env(FLOW_DIR)/results/$input.odb
set corners [list $corner]
# The constraints are read once, by load.tcl, with port delays taken from the built tree.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]

proc extract {} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # the SPEF is read back so that every net carries the extracted values
  set spef [file join $::env(FLOW_DIR) results eco_$::step.spef]
  write_spef $spef
  read_spef $spef
}

# worst slack of the step's kind in the loaded mode, in ps
proc step_slack {} {
  if {$::kind eq "setup"} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    report_tns
  } else {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_tns -min
  }
  puts "ECO $::step: mode $::mode, corner $::corner: worst $::kind slack [format %.1f $slack] ps"
  return $slack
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

set_propagated_clock [all_clocks]
extract
# A step acts when its slack is under its margin, since sign-off's figures can differ by a few ps.
# The setup step also mends slew and capacitance misses: on r3, nine long nets into output port
# buffers had up to 370 ps of slew at SS against the constraints' 320.
set electrical 0
if {$kind eq "setup"} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ECO $step: $electrical slew and capacitance misses"
}
if {[step_slack] >= $margin && $electrical == 0} {
  puts "ECO $step: slack at or above the $margin ps margin; the database passes unchanged"
  write_db $results/$stage_output.odb
  exit
}
report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -group_path_count 5 -format end

set old [signatures]
set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$kind eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $margin -repair_tns 100 -max_utilization 72
} else {
  repair_timing -hold -hold_margin $margin -max_utilization 72 -max_buffer_percent 5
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
puts "ECO $step: $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/${stage_output}_congestion.rpt
global_connect

detailed_route \
  -output_drc $reports/${stage_output}_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 64 \
  -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

# the result, with the new wires
extract
step_slack
report_design_area
write_db $results/$stage_output.odb
