# Clock trees, hold and setup repair

set stage_input $::env(FLOW_DIR)/results/4_place.odb
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Leave scan_en free, so that repair buffers its tree and times the scan paths. Sign-off's modes
# hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Estimate clock wires as M2. The global router keeps only the nets between clock buffers on M4 to
# M7 and routes the leaf nets with the signals, mostly on M2 and M3. On r5's layout, the clk_core
# arrivals of the tree stage estimated on M2 matched the extracted ones within 9.2 ps rms about their
# mean, against 15.1 ps on M5 (runs/r6.rst).
set_wire_rc -clock -layer M2

# Upsize the functional clock gates. An ICGx1 drove the 23 um net to its tree's root at 104 ps of
# slew, and the dispatcher's entry registers came out 57 to 75 ps late after routing.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICGx1_* $master] && ![string match u_clock_reset/* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx4_} $master]]
  }
}

# Take the SRAM clock pins and the forwarded clock buffers off their nets while the trees are built.
# The tree builder would put the macros on a tree of their own, clocked well before the registers,
# and the forwarded clock buffers are moved to their ports first.
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins [lmap term [$master getMTerms] {
      expr {[$term getSigType] eq "CLOCK" || [regexp {^[wr]?clk$} [$term getName]] ? [$term getName] : [continue]}
    }]
  } elseif {[string match u_clock_reset/u_buffer_*/u_buffer [$inst getName]]} {
    set pins {A}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock net"
    }
    lappend held [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "CTS: [llength $held] clock pins held off the trees"

# Move each forwarded clock buffer next to its port. Its branch is the wire from the mux output, so the
# two branches match when the mux sits midway between the north and south edges.
foreach {side port} {north clk_core_north south clk_core_south} {
  set inst [$block findInst u_clock_reset/u_buffer_$side/u_buffer]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set core [$block getCoreArea]
  set y [expr {$side eq "north" ? [$core yMax] - 2 * 270 * $dbu / 1000 : [$core yMin] + 270 * $dbu / 1000}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

# build the trees
# Large LVT buffers keep the insertion of 9,000 sinks near 200 ps at the slow corner. Leaf clusters
# of at most 24 sinks: left to itself the builder chose 30, and r4's extracted layout then had 17 clock
# pins over the 60 ps slew bar at TT (70.9 ps) and a clk_fab port register 51.0 ps from its mean
# (runs/cts-trials.rst).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_max_diameter 30 \
  -sink_clustering_size 24 \
  -balance_levels \
  -repair_clock_nets

# the leaf nets below a tree's root net: nets that clock flip-flops, through buffers only
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[string match SDF* $name] || [string match DFF* $name]} {
        incr registers
      } elseif {[regexp {^BUF} $name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getName] ne [$net getName]} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the driver location of a net
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# the net at the input of a net's driving buffer, or "" above the tree
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set input [[[$driver getInst] findITerm A] getNet]
  return [expr {$input eq "NULL" ? "" : $input}]
}

# the nets one level or more above the leaves, each once
proc tree_level {leaves up} {
  set nets [dict create]
  foreach leaf $leaves {
    set net $leaf
    for {set level 0} {$level < $up && $net ne ""} {incr level} {
      set net [parent_net $net]
    }
    if {$net ne "" && [llength [driver_location $net]]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Wide leaves. The builder's clustering keeps most leaves within its 30 um diameter, but not every
# one: on r20's placement clknet_leaf_2_clk_fab held 24 registers over 190.5 um, and
# clknet_leaf_45_clk_fab 18 registers at the west end of the clk_fab corridor with three at the east
# end. The builder's long-wire repair then put a buffer (wire13457) midway on the second, and after
# routing the port registers of clk_fab stood 125.4 ps apart (runs/r20.rst). Leaves a little over the
# diameter cost skew too: clknet_leaf_210_clk_core_regs, 24 registers over 47.8 um with a spare
# register 32 um from its buffer, clocked the port register u_completion/port_data[222] 39.6 ps after
# the port mean on r20's ECO database. So a repair buffer that drives only registers from a leaf is
# taken out and its registers clocked from the leaf again, and a leaf whose registers span over 45 um
# is cut at its widest gaps, along the longer side each time, into groups of at most 40 um. On r20's
# placement, cutting at 45 um rather than 60 um took global routing's clk_core skew from 75.2 to
# 53.5 ps and its clk_core port registers from 37.2 to 25.0 ps from their mean (runs/r21.rst). The
# group nearest the leaf buffer keeps it, and every other group gets a leaf buffer of its own. Each
# buffer stands at its group's centre and is fed from the tree net one level above the leaves whose
# driver is nearest, so that every group passes as many buffers as the other leaves.
source flow/clock_split.tcl
set db_for_branches [ord::get_db]

proc clocks_register {iterm} {
  expr {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}
}

# nets driven by the builder's own buffers
proc builder_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]}]
}

# groups of sinks ({iterm x y} entries) of at most max_span um each, cut at the widest gap along the
# longer side of their box
proc span_groups {sinks max_span} {
  if {[llength $sinks] < 2 || [sinks_span $sinks] <= $max_span} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 0
  set widest -1
  for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
    set gap [expr {[lindex $sorted [expr {$i + 1}] $axis] - [lindex $sorted $i $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [span_groups [lrange $sorted 0 $cut] $max_span] \
                 [span_groups [lrange $sorted [expr {$cut + 1}] end] $max_span]]
}

proc sinks_centre {sinks} {
  set x_sum 0
  set y_sum 0
  foreach sink $sinks {
    incr x_sum [lindex $sink 1]
    incr y_sum [lindex $sink 2]
  }
  return [list [expr {$x_sum / [llength $sinks]}] [expr {$y_sum / [llength $sinks]}]]
}

set collapsed 0
foreach net [$block getNets] {
  if {![builder_net $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkbuf_* $inst_name]
        || [string match clkload* $inst_name]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set registers {}
    set others 0
    foreach load [$output getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      if {[clocks_register $load]} {
        lappend registers $load
      } else {
        incr others
      }
    }
    if {$others || ![llength $registers]} continue
    foreach load $registers {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "CTS: repair buffer $inst_name taken off the leaf [$net getName], its [llength $registers] registers clocked from the leaf"
    incr collapsed
  }
}
puts "CTS: $collapsed repair buffers taken off leaf nets"

set wide 0
set feeds_of {}
foreach net [$block getNets] {
  if {![builder_net $net]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[clocks_register $iterm]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] < 2 || [sinks_span $sinks] <= 45.0} continue
  set span [sinks_span $sinks]
  set groups [span_groups $sinks 40.0]
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set kept [lindex [lsort -real -index 0 [lmap group $groups {
    lassign [sinks_centre $group] x y
    list [expr {double(abs($x - $driver_x) + abs($y - $driver_y))}] $group
  }]] 0 1]
  set root $net
  while {[set up [parent_net $root]] ne ""} {
    set root $up
  }
  if {![dict exists $feeds_of [$root getName]]} {
    dict set feeds_of [$root getName] [tree_level [leaf_nets $root] 1]
  }
  set feeds [dict get $feeds_of [$root getName]]
  if {![llength $feeds]} {
    error "no tree net above the leaves of [$root getName] to feed a part of [$net getName]"
  }
  foreach group $groups {
    lassign [sinks_centre $group] x y
    set feed [nearest_net $feeds $x $y]
    if {$group eq $kept} {
      set buffer $driver
      [$buffer findITerm A] disconnect
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_wide_$wide"]
      set output [odb::dbNet_create $block "clknet_wide_$wide"]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $output
      }
      incr wide
    }
    [$buffer findITerm A] connect $feed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "CTS: %d registers of %s on %s at (%.1f, %.1f) um, fed from %s" [llength $group] \
            [$net getName] [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [$feed getName]]
  }
  puts [format "CTS: leaf %s, %d registers over %.1f um, cut into %d groups" [$net getName] \
          [llength $sinks] $span [llength $groups]]
}
puts "CTS: $wide leaf buffers added for wide leaves"

# Far leaves. Where a clock's registers stand in two places, the builder's tree serves the smaller
# one through long wires from tree nets placed for the larger: on r20's placement 78 stage A
# registers of clk_fab stand at the corridor's west end and the rest at its east end, and the west
# leaf buffers hung on tree nets driven 134 to 142 um away, one of them behind a repair buffer. The
# tree stage then read those leaves up to 120 ps after the clock's other leaves, and 430 ps of slew at
# their inputs. So the leaf buffers more than 90 um from the driver of their tree net are grouped by
# that net and fed by a branch of their own: from the topmost buffered net of their tree, a chain of
# as many buffers as stood between that net and the leaf buffers, evenly spaced on the way to the
# leaf buffers' centre. A tree net left without loads is removed with its buffer.
set far {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set feed [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $feed eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[clocks_register $iterm]} {
      incr registers
    }
  }
  if {!$registers} continue
  set feed_location [driver_location $feed]
  if {![llength $feed_location]} continue
  lassign [$inst getLocation] x y
  lassign $feed_location feed_x feed_y
  if {abs($x - $feed_x) + abs($y - $feed_y) <= 90 * $dbu} continue
  dict lappend far [$feed getName] $inst
}
set branches 0
dict for {feed_name leaf_buffers} $far {
  set feed [$block findNet $feed_name]
  set top $feed
  set depth 0
  while {[set up [parent_net $top]] ne "" && [llength [driver_location $up]]} {
    set top $up
    incr depth
  }
  if {$depth == 0} {
    puts "CTS: $feed_name is its tree's top net, and its [llength $leaf_buffers] far leaf buffers keep it"
    continue
  }
  set x_sum 0
  set y_sum 0
  foreach inst $leaf_buffers {
    lassign [$inst getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set centre_x [expr {$x_sum / [llength $leaf_buffers]}]
  set centre_y [expr {$y_sum / [llength $leaf_buffers]}]
  lassign [driver_location $top] top_x top_y
  set net $top
  for {set step 1} {$step <= $depth} {incr step} {
    set name "clkbuf_branch_${branches}_$step"
    set buffer [odb::dbInst_create $block [$db_for_branches findMaster BUFx12f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "clknet_branch_${branches}_$step"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$top_x + ($centre_x - $top_x) * $step / $depth}] \
      [expr {$top_y + ($centre_y - $top_y) * $step / $depth}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach inst $leaf_buffers {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
  }
  puts [format "CTS: %d leaf buffers far from %s fed by a branch of %d buffers from %s to (%.1f, %.1f) um" \
          [llength $leaf_buffers] $feed_name $depth [$top getName] [expr {double($centre_x) / $dbu}] \
          [expr {double($centre_y) / $dbu}]]
  set loads [lmap iterm [$feed getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {![llength $loads]} {
    set driver [[$feed getFirstOutput] getInst]
    puts "CTS: $feed_name has no loads left, and its driver [$driver getName] is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $feed
  }
  incr branches
}
puts "CTS: $branches branches for far leaves"

# Clock each SRAM through two buffers of its own: a tap beside the driver of a tree net two levels
# above the leaves, and a buffer beside the macro's clock pins. The tap keeps the wire to the macro
# off the tree net, whose leaves r5's routed layout showed 80 ps late when a macro buffer hung on it
# directly, and the two buffers stand for the two levels that the registers pass below the tap. The
# forwarded clock buffers go back on the mux output, ahead of the tree, until the branch buffer
# below takes them.
set db [ord::get_db]
set clock_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set macro_buffers {}
set macro_taps {}
foreach entry $held {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  if {[string match u_clock_reset/u_buffer_* $inst_name]} {
    [$inst findITerm $pin] connect $root
    continue
  }
  if {![dict exists $macro_buffers $inst_name]} {
    set leaves [leaf_nets $root]
    if {![llength $leaves]} {
      error "no leaf net below $net_name for $inst_name"
    }
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set tap_net [nearest_net [tree_level $leaves 2] $x $y]
    if {$tap_net eq ""} {
      error "no tree net two levels above the leaves of $net_name for $inst_name"
    }
    set index [dict size $macro_buffers]
    set tap [odb::dbInst_create $block $clock_buffer "clkbuf_macro_tap_$index"]
    set tap_output [odb::dbNet_create $block "clknet_macro_tap_$index"]
    $tap_output setSigType CLOCK
    [$tap findITerm A] connect $tap_net
    [$tap findITerm Y] connect $tap_output
    $tap setLocation {*}[driver_location $tap_net]
    $tap setPlacementStatus PLACED

    set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap_output
    [$buffer findITerm Y] connect $net
    # Stand the buffer just outside the macro edge that holds its pins.
    set box [$inst getBBox]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
      set buffer_x [expr {[$box xMin] - 4 * $dbu}]
    } else {
      set buffer_x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $inst_name $net
    dict set macro_taps $inst_name [list $tap $leaves $x $y [$net getName]]
    puts [format "CTS: %s clocked by clkbuf_macro_%d, tapped from %s" $inst_name $index [$tap_net getName]]
  }
  [$inst findITerm $pin] connect [dict get $macro_buffers $inst_name]
}

# The mux output drives the tree roots and, over about 70 um each, the two forwarded branches. One
# buffer beside the mux takes both branches, so that they stay matched and the mux output keeps its
# slew, and the mux's OR gate is sized up for the roots.
set mux [$block findInst u_clock_reset/u_clock_or/u_or]
$mux swapMaster [$db findMaster OR2x6_ASAP7_75t_L]
set mux_output [[$mux findITerm Y] getNet]
set forward_net [odb::dbNet_create $block clk_core_forward]
$forward_net setSigType CLOCK
set forward [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_forward]
[$forward findITerm A] connect $mux_output
[$forward findITerm Y] connect $forward_net
$forward setLocation {*}[$mux getLocation]
$forward setPlacementStatus PLACED
foreach side {north south} {
  set input [[$block findInst u_clock_reset/u_buffer_$side/u_buffer] findITerm A]
  $input disconnect
  $input connect $forward_net
}

# legalize the tree buffers and moved cells
join_fence_groups
detailed_placement

# Propagate the clocks before the estimate: the estimate leaves out the nets of an ideal clock, and
# the arrivals below would then have no clock wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slow-corner clk_core arrival in ps at the clock pins on a macro's clock net
proc macro_arrival {net_name} {
  set arrival 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $found clk_core]} {
      error "no clk_core arrival at [get_full_name $pin]"
    }
    set arrival [expr {max($arrival, 1e12 * [lindex [dict values [dict get $found clk_core]] 0])}]
  }
  return $arrival
}

# slow-corner clk_core arrivals in ps, as means of each register group ("tree" or its clock gate)
# Routed arrivals against this stage's estimate, by clock gate. In r12, whose tree this stage built
# from the same placement, the entry gate's 539 registers came out 27.8 ps later after routing than
# the estimate put them, against the mean of all clk_core registers (sd 7.5 ps; the register tree's
# own registers -1.5 ps, sd 5.5). The balance below aims the gate's registers that much early.
set ::route_offsets {u_dispatcher/u_entry_gate/u_icg 27.8}

proc arrivals {groups} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set group [expr {[dict exists $groups [$inst getName]] ? [dict get $groups [$inst getName]] : "tree"}]
    set offset [expr {[dict exists $::route_offsets $group] ? [dict get $::route_offsets $group] : 0.0}]
    set arrival [expr {1e12 * [lindex [dict values $corners] 0] + $offset}]
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $arrival}]
  }
  set means {}
  dict for {group count} $counts {
    dict set means $group [expr {[dict get $sums $group] / $count}]
  }
  return $means
}

proc insert_delay {input name location} {
  set block [ord::get_db_block]
  set upstream [$input getNet]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# registers behind each functional clock gate
set groups {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock_reset/* [$inst getName]]} continue
  lappend gates $inst
  foreach leaf [leaf_nets [[$inst findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      dict set groups [[$iterm getInst] getName] [$inst getName]
    }
  }
}

# Split the entry gate's leaf nets in two. Its registers stand in a row along the ent_ port pins, so
# its leaf clusters are long and thin: in r12's route a 28 um leaf on M2 and M3 gave 78.5 ps of slew
# at its far register, the worst of the 20 clock pins over 60 ps at TT. The half of the registers on
# the far side of the median, along the cluster's longer side, gets a leaf buffer of its own.
set entry_gate [$block findInst u_dispatcher/u_entry_gate/u_icg]
if {$entry_gate eq "NULL"} {
  error "no entry clock gate u_dispatcher/u_entry_gate/u_icg"
}

# Other long leaf nets are split after routing, where their slew can be read (flow/eco.tcl): split
# here, ahead of the balance below, the completion data gate's two longest leaves moved the entry
# registers 44.1 ps from the clk_core port mean in run r14 (runs/r14.rst).
set split 0
foreach leaf [leaf_nets [[$entry_gate findITerm GCLK] getNet]] {
  set sinks [leaf_sinks $leaf]
  if {[llength $sinks] <= 12} continue
  split_leaf $leaf $sinks "entry_split_$split"
  incr split
}
puts "CTS: $split entry gate leaf nets split"

# Give the entry gate's tree one more level above its leaves. The builder gave it two nets above the
# leaves, and the splits above hang their new leaf buffers on them too: on r21's tree
# clkbuf_1_0_0_u_dispatcher/entry_clk drove 27 leaf buffers over 87 um, and from that buffer's input
# its far leaves took 124 ps at the slow corner and 102 ps at the fast one, its near leaves 75 and
# 59 ps. A wire's delay falls less than a cell's from the slow corner to the fast one, so the leaf
# balance below, which evens the leaves out at the slow corner with buffers, left the far leaves'
# entry registers 41.5 ps after the clk_core register mean at the fast corner and 11.3 ps at the slow
# one (r21's clock report). So the leaf buffers on each net one level above the entry leaves are
# grouped within 30 um, and each group is driven from that net by a buffer of its own at the group's
# centre. Every entry leaf passes the new level, and no net of the tree carries a long wire with
# many loads.
set regrouped 0
foreach parent [tree_level [leaf_nets [[$entry_gate findITerm GCLK] getNet]] 1] {
  set loads {}
  foreach iterm [$parent getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  set groups_here [span_groups $loads 30.0]
  foreach group $groups_here {
    set name "entry_group_$regrouped"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "clkbuf_$name"]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}[sinks_centre $group]
    $buffer setPlacementStatus PLACED
    incr regrouped
  }
  puts "CTS: [$parent getName] drives [llength $loads] loads through [llength $groups_here] group buffers"
}
puts "CTS: $regrouped entry group buffers"

if {$split || $regrouped} {
  join_fence_groups
  detailed_placement
  estimate_parasitics -placement
}

# Re-tap each SRAM by arrival: one level further up when it is clocked over 20 ps after the mean of
# the tree's registers, one level down when over 20 ps before.
set means [arrivals $groups]
set tree_mean [dict get $means tree]
set moved 0
dict for {inst_name tap_entry} $macro_taps {
  lassign $tap_entry tap leaves x y net_name
  set offset [expr {[macro_arrival $net_name] - $tree_mean}]
  puts [format "CTS: %s clocked %.1f ps from the register mean" $inst_name $offset]
  set up [expr {$offset > 20.0 ? 3 : ($offset < -20.0 ? 1 : 2)}]
  if {$up == 2} continue
  set tap_net [nearest_net [tree_level $leaves $up] $x $y]
  if {$tap_net eq ""} continue
  set input [$tap findITerm A]
  $input disconnect
  $input connect $tap_net
  $tap setLocation {*}[driver_location $tap_net]
  puts "CTS: $inst_name re-tapped from [$tap_net getName]"
  incr moved
}
if {$moved} {
  join_fence_groups
  detailed_placement
  estimate_parasitics -placement
}

# Balance each clock gate's registers against the register tree. The gates hang near the mux output,
# and their trees differ in depth and wire from the register tree and from each other. Buffers ahead
# of the register tree's root delay it until the latest gate's registers meet its mean, and buffers
# ahead of each gate's clock pin bring the earlier gates up to it.
set mux_net [[[$block findInst u_clock_reset/u_clock_or/u_or] findITerm Y] getNet]
set register_root ""
foreach iterm [$mux_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  if {[llength [leaf_nets [[$inst findITerm Y] getNet]]]} {
    set register_root $inst
  }
}
if {$register_root eq ""} {
  error "no register tree below the mux output"
}
for {set stage 0} {$stage < 8} {incr stage} {
  set means [arrivals $groups]
  set tree_mean [dict get $means tree]
  set latest 0.0
  foreach gate $gates {
    set lateness [expr {[dict get $means [$gate getName]] - $tree_mean}]
    puts [format "CTS: %s registers %.1f ps after the register tree" [$gate getName] $lateness]
    set latest [expr {max($latest, $lateness)}]
  }
  set added 0
  if {$latest > 10.0} {
    insert_delay [$register_root findITerm A] "clkbuf_delay_$stage" [$register_root getLocation]
    incr added
  }
  foreach gate $gates {
    if {[dict get $means [$gate getName]] - $tree_mean < -10.0} {
      set name "clkbuf_gate_delay_${stage}_[lsearch $gates $gate]"
      insert_delay [$gate findITerm CLK] $name [$gate getLocation]
      incr added
    }
  }
  if {!$added} break
  estimate_parasitics -placement
}
set tree_mean [dict get [arrivals $groups] tree]
dict for {inst_name tap_entry} $macro_taps {
  puts [format "CTS: %s clocked %.1f ps from the register mean after balancing" $inst_name \
          [expr {[macro_arrival [lindex $tap_entry 4]] - $tree_mean}]]
}

# Move each register that the builder hung on a net above the leaves to the nearest leaf below that
# net. Such a net counts as a leaf in the balance below, and the delay that its few registers ask for
# then holds up every leaf beneath it: on r18's first tree one port register on
# clknet_5_17__leaf_clk_core_regs drew three delay buffers ahead of twelve leaves, which came out
# 50 ps after the others. Only the tree's own leaf buffers (clkbuf_*) count as leaves: on r20's tree
# a repair buffer 87 um from the leaf that it hung on was taken as the nearest leaf of 18 registers.
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set lifted 0
foreach net [$block getNets] {
  set registers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
      lappend registers $iterm
    } elseif {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"
              && [string match clkbuf_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [clocks_registers $output]} {
        lappend leaves [list $output {*}[$inst getLocation]]
      }
    }
  }
  if {![llength $registers] || ![llength $leaves]} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap leaf $leaves {
      lassign $leaf leaf_net leaf_x leaf_y
      list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf_net
    }]] 0 1]
    $iterm disconnect
    $iterm connect $nearest
    puts "CTS: [[$iterm getInst] getName] moved from [$net getName] to the leaf [$nearest getName]"
    incr lifted
  }
}
puts "CTS: $lifted registers moved from inner tree nets to leaves"

# Balance the leaves of clk_core and clk_fab. The builder balances its levels by count, and the leaf
# buffers' arrivals spread with the trunk wires: on r12's tree database the clock report read 57.2 ps
# of clk_core skew and 71.7 of clk_fab with the clock wires estimated, and its route read 84.4 and
# 88.4. Arrivals count with the route offsets above. A leaf buffer whose registers' mean arrival is over 6 ps before the clock's target gets one
# more buffer ahead of it per pass, for at most six passes. The target is the 90th percentile of the
# leaf means before the first pass, so that early leaves come up to the late ones rather than to a
# mean that the gated trees hold up; taken afresh each pass, it crept up by 8 ps a pass.
proc leaf_means {clock_name groups} {
  set sums {}
  set counts {}
  set found [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $found $clock_name]} {
    error "no register clocked by $clock_name"
  }
  dict for {pin corners} [dict get $found $clock_name] {
    set net [$pin net]
    if {$net eq "NULL"} continue
    set name [[sta::sta_to_db_net $net] getName]
    set inst_name [[sta::sta_to_db_inst [$pin instance]] getName]
    set offset 0.0
    if {[dict exists $groups $inst_name] && [dict exists $::route_offsets [dict get $groups $inst_name]]} {
      set offset [dict get $::route_offsets [dict get $groups $inst_name]]
    }
    dict incr counts $name
    dict set sums $name [expr {([dict exists $sums $name] ? [dict get $sums $name] : 0.0)
                               + 1e12 * [lindex [dict values $corners] 0] + $offset}]
  }
  set means {}
  dict for {name count} $counts {
    dict set means $name [expr {[dict get $sums $name] / $count}]
  }
  return $means
}
set leaf_buffers 0
for {set pass 0} {$pass < 6} {incr pass} {
  set added 0
  foreach clock_name {clk_core clk_fab} {
    set means [leaf_means $clock_name $groups]
    set sorted [lsort -real [dict values $means]]
    if {$pass == 0} {
      set target($clock_name) [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    }
    set target_ps $target($clock_name)
    dict for {name mean} $means {
      if {$target_ps - $mean <= 6.0} continue
      set driver [[$block findNet $name] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      insert_delay [$inst findITerm A] "clkbuf_leaf_delay_${pass}_$leaf_buffers" [$inst getLocation]
      incr leaf_buffers
      incr added
    }
    puts [format "CTS: %s leaf balance pass %d, target %.1f ps, %d leaves from %.1f to %.1f ps" \
            $clock_name $pass $target_ps [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
  }
  # The leaves' delays move the register mean, and the SRAMs follow it: a macro clocked over 8 ps
  # before the register tree's mean gets one more buffer ahead of its own.
  set tree_mean [dict get [arrivals $groups] tree]
  dict for {inst_name tap_entry} $macro_taps {
    set net_name [lindex $tap_entry 4]
    if {$tree_mean - [macro_arrival $net_name] <= 8.0} continue
    set buffer [[[$block findNet $net_name] getFirstOutput] getInst]
    insert_delay [$buffer findITerm A] "clkbuf_macro_delay_${pass}_$leaf_buffers" [$buffer getLocation]
    incr leaf_buffers
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
puts "CTS: $leaf_buffers leaf delay buffers"

# Legalize the delay buffers. Port budgets now count from the built tree, so the constraints are read
# again.
join_fence_groups
detailed_placement
set ::clock_tree_built 1
read_sdc constraints/full.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min

# Repair setup at the slow corner. Hold is repaired at the fast corner in a session of its own, because
# with both corners loaded the generated clk_core takes the slow latency up to the mux at the fast
# corner too, which shows hold misses that the fast corner alone does not have.
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70

# legalize and report
join_fence_groups
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/5_1_cts.odb
