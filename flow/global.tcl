# Global placement and electrical repair

set stage_input $::env(FLOW_DIR)/results/3_scan.odb
source flow/load.tcl

# Leave scan_en free, so that repair buffers its tree and times the scan paths. Sign-off's modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Hold the clock mux at the corridor centre, midway between the north and south edges and below the
# clock ports, so that the two forwarded branches and the tree roots start from the middle of the die.
# Left to the placer, the mux followed its reset and request synchronizers to the south-west pins
# (r19: 86 um from the south port and 222 um from the north one), and the forwarded clocks came out
# 36.0 ps apart. The OR gate is placed last, with room for the OR2x6 that the tree stage puts there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set mux_cells {u_clock_reset/u_gate_a/u_icg u_clock_reset/u_gate_b/u_icg u_clock_reset/u_clock_or/u_or}
set mux_width 0
foreach name $mux_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock mux cell $name"
  }
  incr mux_width [[$inst getMaster] getWidth]
}
incr mux_width [expr {[[[ord::get_db] findMaster OR2x6_ASAP7_75t_L] getWidth] - [[[$block findInst u_clock_reset/u_clock_or/u_or] getMaster] getWidth]}]

set mux_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $centre_y && [$box yMax] > $centre_y} {
    set mux_row $row
  }
}
if {$mux_row eq {}} {
  error "no row at the core centre"
}
set row_box [$mux_row getBBox]
set site [[$mux_row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# the free run of sites nearest the centre
set mux_x {}
set start [expr {[$row_box xMin] + $site * round((double($centre_x) - $mux_width / 2 - [$row_box xMin]) / $site)}]
for {set step 0} {$step < 2000 && $mux_x eq {}} {incr step} {
  foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
    set end [expr {$candidate + $mux_width + 2 * $site}]
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $end && [lindex $span 1] > $candidate - 2 * $site} {
        set free 0
        break
      }
    }
    if {$free} {
      set mux_x $candidate
      break
    }
  }
}
if {$mux_x eq {}} {
  error "no free run of sites for the clock mux near the core centre"
}

set x $mux_x
foreach name $mux_cells {
  set inst [$block findInst $name]
  $inst setOrient [$mux_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  puts [format "Clock mux: %s at %.3f %.3f um" $name [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}]]
  incr x [[$inst getMaster] getWidth]
}

# buffer the ports
# buffer_ports skips an input under case analysis, and r21 left the test_mode port driving the clock
# mux's gates at the core centre, about 160 um from its pin, at 337.7 ps of slew at SS (limit 320 ps).
# The ECO's slew step does not take a net that a port drives.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]

# place for timing and routability
global_placement -timing_driven -routability_driven -density 0.62

# Keep the fabric's registers at the corridor's east end, where the specification's floorplan puts both
# stages. The scan chains, stitched before placement, enter some of them from the scan_in pins at the
# south-west corner: on r20's placement 78 stage A registers and one stage B register stood at the
# west end (u_fabric/stage_a_data[13] takes SI from a scan_in buffer), and clk_fab's tree served the
# two ends, 200 um apart, through long wires. Each fabric register west of the core centre is set on
# the east-end fabric register nearest to it in y, each of those taking at most one, and is
# legalized with the repairs below. Its fab_in net then crosses the die as the others do. The two flops
# of the fabric's reset synchronizer in u_clock_reset go with them: on the first placement of r22 they
# stood at x = 14.9 um, the tree stage gave their leaf a branch of its own from clk_fab's root, and
# they came out 72.8 ps after clk_fab's register mean, 80.8 ps of skew at SS against 80. Only rst_fab_n,
# an asynchronous input, then crosses the die to them.
set east {}
set west {}
foreach inst [$block getInsts] {
  set fabric_flop [expr {[string match u_fabric/* [$inst getName]]
                         || [string match u_clock_reset/u_fab_reset_sync/* [$inst getName]]}]
  if {!$fabric_flop || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $centre_x} {
    lappend west $inst
  } else {
    lappend east [list $inst $x $y]
  }
}
set east [lsort -integer -index 2 $east]
set moved 0
foreach inst $west {
  lassign [$inst getLocation] x y
  set best -1
  set best_distance 0
  for {set i 0} {$i < [llength $east]} {incr i} {
    set distance [expr {abs([lindex $east $i 2] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "no fabric register east of the core centre to move [$inst getName] beside"
  }
  lassign [lindex $east $best] anchor anchor_x anchor_y
  set east [lreplace $east $best $best]
  $inst setLocation $anchor_x $anchor_y
  incr moved
}
puts "Fabric: $moved fabric registers moved from the west half to the east end"

# repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# legalize, so that the checks see cells on rows and out of the keep-outs
detailed_placement
global_connect
report_design_area

write_db $results/4_1_global.odb
