# Floorplan and scan check on a placed database

set stage_input $::env(STAGE_DB)
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc um {value} { return [expr {$value / double($::dbu)}] }
proc fail {message} { lappend ::failures $message }

# Apply a deliberate fault from tests/cases when one is named, to see the check fail.
if {[info exists ::env(CASE)]} {
  puts "Check: applying [file tail $::env(CASE)]"
  source $::env(CASE)
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization

puts "Check: outline"
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.6) > 0.016} {
  fail [format "core aspect ratio %.3f, not 1.6" $aspect]
}

# The floorplan starts at 52 % from the synthesized area; scan, port buffers, taps and repair add to
# it, and past 70 % detailed routing of the bus corridor is at risk.
# On a routed database (ROUTED=1, make check-final) the fillers and the decaps placed as fill are
# left out, since they only fill the rows.
set routed_db [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "1"}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$routed_db && [string match {FILLER*} [$master getName]]} continue
  if {$routed_db && [string match {DECAP*} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "Check: utilization %.1f %%" [expr {100 * $utilization}]]
if {$utilization < 0.52 || $utilization > 0.70} {
  fail [format "utilization %.1f %% outside 52 to 70 %%" [expr {100 * $utilization}]]
}

# macros: orientation, pin edge and keep-out

puts "Check: macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 21} {
  fail "[llength $macros] macros, not 21"
}

# True when a box overlaps a macro other than the one named.
proc hits_macro {x_low y_low x_high y_high except} {
  foreach inst $::macros {
    if {$inst eq $except} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The SRAM pins are on the left edge in R0 and on the right edge in MY. Each pin edge must face at
# least 5 um of channel free of other macros.
set channel [expr {round(5.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient; its pins must face left (R0) or right (MY)"
    continue
  }
  if {$orient eq "R0"} {
    set x_low [expr {[$box xMin] - $channel}]
    set x_high [$box xMin]
  } else {
    set x_low [$box xMax]
    set x_high [expr {[$box xMax] + $channel}]
  }
  if {$x_low < [$core xMin] || $x_high > [$core xMax] || [hits_macro $x_low [$box yMin] $x_high [$box yMax] $inst]} {
    fail "macro $name faces no free channel on its pin edge"
  }
}

# No standard cell lies within the 1.08 um keep-out of a macro.
set keep_out [expr {round(1.08 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getBBox]
    if {[$box xMin] < [$halo xMax] + $keep_out && [$halo xMin] - $keep_out < [$box xMax] &&
        [$box yMin] < [$halo yMax] + $keep_out && [$halo yMin] - $keep_out < [$box yMax]} {
      if {[incr intruders] <= 5} {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}

# pins: sides and layers

puts "Check: pins"
set corridor_low [expr {[um [$core yMin]] + 45.0}]
set corridor_high [expr {[um [$core yMax]] - 45.0}]
set die [$block getDieArea]

# the edge and layer of a port's pin
proc pin_of {term} {
  set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
  set die $::die
  set edge ""
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  return [list $edge [[$box getTechLayer] getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set rules {
  {fab_in_*}                         west  {M4 M6}
  {fab_out_*}                        east  {M4 M6}
  {db_* rd_* cpl_* clk_a clk_b clk_fab clk_core_north} north {M5 M7}
  {ent_* hd_* apb_* rst_* pm_* test_mode scan_* pclk clk_core_south} south {M5 M7}
}
set unruled {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set found 0
  foreach {patterns edge layers} $rules {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      set found 1
      if {![llength [$term getBPins]]} {
        fail "port $name has no pin"
        continue
      }
      lassign [pin_of $term] pin_edge pin_layer y
      if {$pin_edge ne $edge} {
        fail "port $name is on the [expr {$pin_edge eq "" ? "inside" : $pin_edge}] edge, not $edge"
      }
      if {$pin_layer ni $layers} {
        fail "port $name is on $pin_layer, not [join $layers { or }]"
      }
      if {$edge in {west east} && ($y < $corridor_low || $y > $corridor_high)} {
        fail [format "port %s at y %.2f um lies outside the corridor" $name $y]
      }
    }
  }
  if {!$found} {
    lappend unruled $name
  }
}
if {[llength $unruled]} {
  fail "ports with no side rule: [lrange $unruled 0 5]"
}

# No M6 strap or via reaches the fabric pin zones: within the corridor, M6 power stays 6 um clear of
# the core's west and east edges, where the fabric pins stand on M4 and M6 (the grid trims its straps
# there, flow/floorplan.tcl).
set pin_zone 6.0
set west_zone [expr {[um [$core xMin]] + $pin_zone - 0.001}]
set east_zone [expr {[um [$core xMax]] - $pin_zone + 0.001}]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {"M6" ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
      } elseif {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[um [$box yMax]] <= $corridor_low || [um [$box yMin]] >= $corridor_high} continue
      if {[um [$box xMin]] < $west_zone || [um [$box xMax]] > $east_zone} {
        fail [format "an M6 %s shape at x %.2f to %.2f, y %.2f um reaches a fabric pin zone" \
                $net [um [$box xMin]] [um [$box xMax]] [um [$box yMin]]]
        break
      }
    }
  }
}

# routing layers

puts "Check: routing layers"
set tech [ord::get_db_tech]
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top ne "M7"} {
  fail "signals may route up to $top, not M7"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "supply pin [$term getName] on [[$box getTechLayer] getName], not M9"
        }
      }
    }
  }
}
# Before routing no signal net has wires; a routed database (ROUTED=1) is exempt.
foreach net [$block getNets] {
  if {$routed_db} break
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  fail "signal net [$net getName] is already routed"
  break
}

# scan chains

puts "Check: scan chains"
set expected {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_fab clk_fab pclk clk_a clk_b}
set synchronizers {}
set netlist [open $results/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\?sqf_synchronizer\$sqf\.(\S+)\s} $line -> path]} {
    lappend synchronizers [string map {. /} $path]/
  }
}
close $netlist

# the scan flip-flop whose SI a net drives, through buffers that repair added
proc next_in_chain {net} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    set inst [$sink getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$sink getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [next_in_chain $output]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

# True when a flip-flop's QN reaches the D of another stage of its synchronizer within three gates.
proc feeds_stage {inst prefix} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth <= 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {![$sink isInputSignal] || $cell eq $inst} continue
        if {[string match SDFH* [[$cell getMaster] getName]]} {
          if {[[$sink getMTerm] getName] eq "D" && [string first $prefix [$cell getName]] == 0} {
            return 1
          }
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# True when a net reaches the named port through at most a few buffers and the scan output gate.
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {![$sink isInputSignal]} continue
    set master [[$inst getMaster] getName]
    set scan_gate [expr {[string match AND2* $master] && [string match scan_out_gate_* [$inst getName]]}]
    if {![regexp {^(BUF|HB)} $master] && !$scan_gate} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [reaches_port $output $port [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

set stitched 0
set lengths {}
for {set chain 0} {$chain < 13} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set inst [next_in_chain [$term getNet]]
  set length 0
  set last ""
  while {$inst ne ""} {
    if {[info exists seen($inst)]} {
      fail "scan chain $chain loops at [$inst getName]"
      break
    }
    set seen($inst) 1
    incr length
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {$clocks ne [lindex $expected $chain]} {
      fail "scan chain $chain passes [$inst getName] on $clocks, not [lindex $expected $chain]"
    }
    set last $inst
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
  }
  lappend lengths $length
  incr stitched $length
  if {$last eq ""} {
    fail "scan chain $chain is empty"
    continue
  }

  # The chain must end at its scan output, and never on a synchronizer stage that feeds another.
  # Repair buffers the wire from the last register to the scan output gate by its length: in the CI
  # run of commit 19e13df, chain 6 ended at a spare register 280 um from its pin behind three of them,
  # so up to eight buffers are allowed.
  if {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$chain\]" 8]} {
    fail "scan chain $chain does not end at scan_out\[$chain\]"
  }
  foreach prefix $synchronizers {
    if {[string first $prefix [$last getName]] == 0 && [feeds_stage $last $prefix]} {
      fail "scan chain $chain ends on a synchronizer stage that feeds another, [$last getName]"
    }
  }
}
puts "Check: chain lengths $lengths"

# every flip-flop in a chain, and the clk_core chains within 5 % of each other
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$stitched != $flops} {
  fail "$stitched of $flops flip-flops are on a scan chain"
}
set core_lengths [lrange $lengths 0 7]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > 1.05 * $shortest} {
  fail "clk_core chains run from $shortest to $longest flip-flops"
}

# threshold voltages

puts "Check: threshold voltages"
set counts {R 0 L 0 SL 0}
set registers_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] || [string match TAPCELL* $master]} continue
  # fill on a routed database is not counted (see utilization above)
  if {$routed_db && [regexp {^(FILLER|DECAP)} $master]} continue
  dict incr counts $vt
  if {[regexp {^(SDF|DFF|ICG)} $master] && $vt ne "R"} {
    incr registers_off
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Check: RVT %d, LVT %d, SLVT %d (%.1f %%)" [dict get $counts R] [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
if {[dict get $counts SL] > 0.25 * $cells} {
  fail "SLVT cells are over 25 % of $cells cells"
}
if {$registers_off} {
  fail "$registers_off flip-flops or clock gates are not RVT"
}

# verdict

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "Check: floorplan passed"
