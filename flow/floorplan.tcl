# Floorplan, macros, pins, taps and power grid

set stage_input $::env(FLOW_DIR)/results/1_synth.v
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# outline

# sum the synthesized cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was fixed at RTL freeze: 52 % utilization of the frozen netlist's cell and macro area
# (15,944 um2) at 1.6:1, on whole rows and sites. A netlist that strays from that area stops here.
set core_width 221.184
set core_height 138.24
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization < 0.50 || $utilization > 0.54} {
  error [format "the netlist fills %.1f %% of the frozen core, not about 52 %%" [expr {100 * $utilization}]]
}

# The 0.54 um margin keeps the pins outside the core and its straps.
set margin 0.540
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Each macro field holds a 42 um macro and a 3 um halo toward the corridor; the rest is corridor.
set field 45.0
set corridor_low [expr {$margin + $field}]
set corridor_high [expr {$margin + $core_height - $field}]
set corridor [expr {$corridor_high - $corridor_low}]
if {$corridor < 30.0} {
  error "the corridor is only $corridor um tall: the synthesized area is too small for the macro fields"
}
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, corridor %.2f um" \
  $cell_area $macro_area $core_width $core_height $corridor]

# macros

# list the instances of a master in name order, which is bank and column order
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place one macro with its lower left corner at core coordinates. place_macro puts its pins on
# track, which can push it up to one track past the core; step it back inside by whole tracks.
proc put_macro {name x y orientation} {
  set x [expr {$::margin + $x}]
  set y [expr {$::margin + $y}]
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
  set box [[$::block findInst $name] getBBox]
  set core [$::block getCoreArea]
  set pitch 0.048
  set shift_x [expr {[$box xMax] > [$core xMax] ? -$pitch : ([$box xMin] < [$core xMin] ? $pitch : 0)}]
  set shift_y [expr {[$box yMax] > [$core yMax] ? -$pitch : ([$box yMin] < [$core yMin] ? $pitch : 0)}]
  if {$shift_x != 0 || $shift_y != 0} {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$location_x + [dbu $shift_x]}] [expr {$location_y + [dbu $shift_y]}]
  }
}

set rings [instances_of fakeram_256x64]
set states [instances_of fakeram7_256x34]
set flags [instances_of fakeram_32x46]
set buffers [instances_of fakeregfile_128x64]
set records [instances_of fakeregfile_64x64]
foreach {list count} [list $rings 4 $states 4 $flags 4 $buffers 8 $records 1] {
  if {[llength $list] != $count} {
    error "expected $count macros, found [llength $list]: $list"
  }
}

# The SRAM pins sit on the left edge on M4. A mirrored macro (MY) faces right, so each pair faces a
# shared channel that holds its registers and hold buffers.
set channel 7.02
set pair_gap 1.08
set ram_height 42.0
set ring_width 16.72
set state_width 8.93
set bank_width [expr {$ring_width + $channel + $state_width}]

# banks 0 and 1 from the west edge, banks 2 and 3 from the east edge, along the north edge
set north_y [expr {$core_height - $ram_height}]
set bank_x [list 0.0 [expr {$bank_width + $pair_gap}] \
  [expr {$core_width - 2 * $bank_width - $pair_gap}] [expr {$core_width - $bank_width}]]
foreach ring $rings state $states x $bank_x {
  put_macro $ring $x $north_y MY
  put_macro $state [expr {$x + $ring_width + $channel}] $north_y R0
}

# flag macros as two mirrored columns at the centre of the north field, above the corridor
set flag_width 6.08
set flag_height 11.2
set flag_left [expr {($core_width - $channel) / 2 - $flag_width}]
set flag_right [expr {($core_width + $channel) / 2}]
set flag_low [expr {$core_height - $field + 1.08}]
set flag_high [expr {$flag_low + $flag_height + $pair_gap}]
put_macro [lindex $flags 0] $flag_left $flag_high MY
put_macro [lindex $flags 1] $flag_right $flag_high R0
put_macro [lindex $flags 2] $flag_left $flag_low MY
put_macro [lindex $flags 3] $flag_right $flag_low R0

# completion buffer columns as four mirrored pairs along the south edge, east side
set buffer_width 8.36
set buffer_pair [expr {2 * $buffer_width + $channel}]
set buffer_west [expr {$core_width - 4 * $buffer_pair - 3 * $pair_gap}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$buffer_west + $pair * ($buffer_pair + $pair_gap)}]
  put_macro [lindex $buffers [expr {2 * $pair}]] $x 0.0 MY
  put_macro [lindex $buffers [expr {2 * $pair + 1}]] [expr {$x + $buffer_width + $channel}] 0.0 R0
}

# release records at the corridor's south edge, west of the buffer, pins toward the logic
set records_height 28.0
put_macro [lindex $records 0] [expr {$buffer_west - $channel - $buffer_width}] \
  [expr {$field - $records_height}] R0

# fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# fabric stages

# The fabric's stage A and stage B registers are not fenced. Exclusive fences at the corridor's two
# ends (r6 to r9) drew global routing's overflow to the fence edges that face the die: in r7's route
# (fences 10.5 um wide) all 45 of the overflow left after 50 extra iterations stood in one gcell
# column at stage A's east edge and its south and north ends, and in r8b's (20.9 um) 124 of 167 stood
# at stage B's west edge, where each stage's 552 nets to the other stage and its port nets, whose
# buffers stood outside, all crossed. r5, whose fences held no cells, routed without overflow. Without
# a fence the placer sets stage A beside stage B (r5), so each fab_in net crosses the die and is
# buffered by the design repairs; the ECO repairs its slew on extracted parasitics.

# power grid and taps

# Rows stop 1.08 um from every macro, which is the keep-out around each one.
set keep_out 1.08
cut_rows -halo_width_x $keep_out -halo_width_y $keep_out
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keep_out -halo_width_y $keep_out

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 straps carry the rails to an M8 and M9 mesh, whose M9 straps are the block's supply pins.
# An M7 strap under each M9 strap carries the via stack, which pdngen needs to join M6 to M8, and one
# more between each pair: at 10.8 um instead of 21.6 the worst static drop of the IR probe on r3's
# database fell from 3.19 % to 2.27 % (M6 at twice the density gave 2.06 %, but M6 carries 39 % of the
# global route's demand and M7 only 4 %, so M7 takes the extra straps).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 2.7 um, twice r3's density: on r3's database, with the corridor's M6 kept, the worst static
# drop fell from 3.75 % to 3.19 % with this pitch and the macro grid's wider M5 below (IR probes).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The kit's spacing rules for V6 and V8 want wider cut pitches than pdngen's default arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# The macros' supply pins are M4 rows, so wider M5 straps at twice the core density reach them from
# above; the four 1 mW flag macros of the arbiter are the grid's hot spot.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {1.08 1.08 1.08 1.08} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Keep the M6 straps in the corridor, but end them 6 um short of the west and east edges, so that no
# strap crosses the fabric pin zones there. Run r3 had no M6 in the corridor at all: its rails were fed
# through the M5 stripes from the macro fields, and sign-off read 5.83 % of static drop on VDD along the
# corridor. The same grid with the corridor's M6 kept and trimmed so read 3.75 % (probe on r3's database).
set trim 6.0
set left [expr {$margin + $trim}]
set right [expr {$margin + $core_width - $trim}]
set trimmed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {"M6" ni $layers} continue
      if {[um [$box yMax]] <= $corridor_low || [um [$box yMin]] >= $corridor_high} continue
      if {[um [$box xMin]] >= $left && [um [$box xMax]] <= $right} continue
      if {[$box isVia]} {
        # a via beyond the trimmed end loses its strap
        if {[um [$box xMax]] > $left && [um [$box xMin]] < $right} continue
        odb::dbSBox_destroy $box
      } else {
        set layer [$box getTechLayer]
        set x_low [expr {max([$box xMin], [dbu $left])}]
        set x_high [expr {min([$box xMax], [dbu $right])}]
        set y_low [$box yMin]
        set y_high [$box yMax]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer $x_low $y_low $x_high $y_high STRIPE
      }
      incr trimmed
    }
  }
}
puts "Trimmed $trimmed M6 strap and via shapes at the corridor's west and east ends"

# pins

# Slots on a layer's tracks along one edge, two tracks apart, as {position layer} pairs.
proc edge_slots {layer low high} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$::block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    set position [um $track]
    if {$position >= $low && $position <= $high && [incr index] % 2 == 0} {
      lappend slots [list $position $layer]
    }
  }
  return $slots
}

# Place ports in order on free slots of an edge, the group centred on a position.
proc place_group {ports edge layers centre} {
  set horizontal [expr {$edge in {north south}}]
  set length [expr {$horizontal ? $::die_width : $::die_height}]
  set slots {}
  foreach layer $layers {
    set slots [concat $slots [edge_slots $layer 2.0 [expr {$length - 2.0}]]]
  }
  set slots [lsort -real -index 0 $slots]
  set free {}
  foreach slot $slots {
    if {![info exists ::taken($edge,[lindex $slot 0])]} {
      lappend free $slot
    }
  }
  if {[llength $free] < [llength $ports]} {
    error "the $edge edge has [llength $free] free slots for [llength $ports] pins"
  }
  set nearest 0
  foreach slot $free {
    if {[lindex $slot 0] >= $centre} break
    incr nearest
  }
  set first [expr {max(0, min([llength $free] - [llength $ports], $nearest - [llength $ports] / 2))}]
  foreach port $ports slot [lrange $free $first [expr {$first + [llength $ports] - 1}]] {
    lassign $slot position layer
    set ::taken($edge,$position) 1
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    switch $edge {
      north { set location [list $position $::die_height]; set size [list $width 0.2] }
      south { set location [list $position 0]; set size [list $width 0.2] }
      west { set location [list 0 $position]; set size [list 0.2 $width] }
      east { set location [list $::die_width $position]; set size [list 0.2 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
  }
}

# List ports matching patterns, buses in bit order.
proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [lsort -dictionary [lmap term [$::block getBTerms] {$term getName}]] {
      if {[string match $pattern $port] && $port ni $names} {
        lappend names $port
      }
    }
  }
  return $names
}

# Mark the columns of the M5 and M7 core straps as taken on the north and south edges.
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M7}} continue
      set low [expr {[um [$box xMin]] - 0.1}]
      set high [expr {[um [$box xMax]] + 0.1}]
      foreach slot [edge_slots $layer $low $high] {
        set taken(north,[lindex $slot 0]) 1
        set taken(south,[lindex $slot 0]) 1
      }
    }
  }
}

# fabric: west in, east out, level with each other in the corridor
set corridor_centre [expr {($corridor_low + $corridor_high) / 2}]
place_group [ports fab_in_data* fab_in_ctl*] west {M4 M6} $corridor_centre
place_group [ports fab_out_data* fab_out_ctl*] east {M4 M6} $corridor_centre

# north: doorbells west, host reads and clocks at the centre, completions east
set centre [expr {$die_width / 2}]
place_group [ports clk_a clk_b clk_fab clk_core_north] north {M5 M7} $centre
place_group [ports rd_*] north {M5 M7} [expr {$centre - 12.0}]
place_group [ports db_*] north {M5 M7} [expr {0.2 * $die_width}]
place_group [ports cpl_*] north {M5 M7} [expr {0.75 * $die_width}]

# south: entries, head reports and clocks at the centre, APB, resets, power and test west
place_group [ports pclk clk_core_south] south {M5 M7} $centre
place_group [ports hd_*] south {M5 M7} [expr {$centre - 5.0}]
place_group [ports ent_*] south {M5 M7} [expr {$centre + 18.0}]
place_group [ports rst_* pm_* test_mode scan_en scan_in* scan_out*] south {M5 M7} [expr {0.08 * $die_width}]
place_group [ports apb_*] south {M5 M7} [expr {0.2 * $die_width}]

# every port must have a pin
set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
  $term getName
}]
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

# spare cells
source flow/spares.tcl

# check the grid and save
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

write_db $results/2_floorplan.odb
