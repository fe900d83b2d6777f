# Spare-cell clusters

# Sourced by flow/floorplan.tcl after the taps and the grid, with block, dbu, margin, core_width,
# core_height, corridor_low and corridor_high set.

set db [ord::get_db]

# cluster contents, two rows from one left edge
set spare_rows {
  {SDFHx1_ASAP7_75t_R TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
   NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L}
  {NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
   AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}
set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach master_name $row {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# Tiles of about 10 x 20 um over the core. A tile gets a cluster when at least half of it lies
# outside the macros and their keep-out; the fabric's registers at the corridor's east end and the
# APB, reset and test corner in the south-west get none, because no clk_core change reaches them.
set columns [expr {round($core_width / 10.0)}]
set tile_rows [expr {round($core_height / 20.0)}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]
set fabric_west [expr {$margin + $core_width - 40.0}]
set apb_east [expr {$margin + 40.0}]
set apb_north [expr {$margin + 40.0}]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - 1.08}] [expr {[um [$box yMin]] - 1.08}] \
    [expr {[um [$box xMax]] + 1.08}] [expr {[um [$box yMax]] + 1.08}]]
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# rows and fixed cells (taps and end caps) by row origin
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# The row span of a row origin that holds x0 to x1, or {} when none does or a fixed cell is there.
proc row_fits {y x0 x1} {
  if {![dict exists $::row_spans $y]} { return {} }
  foreach span [dict get $::row_spans $y] {
    lassign $span low high orient site
    if {$x0 < $low || $x1 > $high} continue
    if {[dict exists $::occupied $y]} {
      foreach cell [dict get $::occupied $y] {
        if {[lindex $cell 0] < $x1 && [lindex $cell 1] > $x0} { return {} }
      }
    }
    return $span
  }
  return {}
}

# The lower-left corner of the legal two-row slot nearest a point, within a box, or {}.
proc nearest_slot {x y box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set best {}
  set best_distance 1e30
  foreach low [dict keys $::row_spans] {
    set high [expr {$low + $::row_height}]
    if {$low < $box_y0 || $high + $::row_height > $box_y1} continue
    set dy [expr {abs($high - $y)}]
    if {$dy >= $best_distance} continue
    foreach span [dict get $::row_spans $low] {
      lassign $span row_x0 row_x1 orient site
      set start [expr {$row_x0 + $site * round((double($x) - $::cluster_width / 2 - $row_x0) / $site)}]
      for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
          set end [expr {$candidate + $::cluster_width}]
          if {$candidate < $box_x0 || $end > $box_x1} continue
          set distance [expr {hypot($dy, abs($candidate + $::cluster_width / 2 - $x))}]
          if {$distance >= $best_distance} continue
          if {[llength [row_fits $low $candidate $end]] && [llength [row_fits $high $candidate $end]]} {
            set best [list $candidate $low]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

# create the clusters
set clock_net [$block findNet clk_core]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no clk_core or scan_en net"
}
set clusters 0
set untouched {}
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$margin + $column * $tile_width}]
    set y0 [expr {$margin + $tile_row * $tile_height}]
    set tile [list [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $tile_width}]] [dbu [expr {$y0 + $tile_height}]]]

    # Take the centre of the tile's free part, on a 10 x 10 grid of points.
    set free 0
    set x_sum 0.0
    set y_sum 0.0
    for {set i 0} {$i < 10} {incr i} {
      for {set j 0} {$j < 10} {incr j} {
        set x [expr {$x0 + ($i + 0.5) * $tile_width / 10}]
        set y [expr {$y0 + ($j + 0.5) * $tile_height / 10}]
        if {[in_macro $x $y]} continue
        incr free
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
      }
    }
    if {$free < 50} continue
    set x [expr {$x_sum / $free}]
    set y [expr {$y_sum / $free}]
    if {$x > $fabric_west && $y > $corridor_low && $y < $corridor_high} continue
    if {$x < $apb_east && $y < $apb_north} continue

    set slot [nearest_slot [dbu $x] [dbu $y] $tile]
    if {![llength $slot]} {
      puts "Spares: tile $tile_row $column has no free slot"
      continue
    }
    lassign $slot slot_x slot_y

    # place each cell, counting each kind from 0
    set prefix "spare_${tile_row}_${column}"
    set tie_net [odb::dbNet_create $block "${prefix}_tie"]
    set count {}
    set row_y $slot_y
    foreach row $spare_rows {
      set orient [lindex [lindex [dict get $row_spans $row_y] 0] 2]
      set cell_x $slot_x
      foreach master_name $row {
        set master [$db findMaster $master_name]
        set kind [lindex [split $master_name _] 0]
        dict incr count $kind
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $count $kind] - 1}]"]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        dict lappend occupied $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
        incr cell_x [$master getWidth]
        switch -glob $kind {
          TIELO* {
            [$inst findITerm L] connect $tie_net
            lappend untouched $inst
          }
          SDFH* {
            [$inst findITerm D] connect $tie_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm QN] connect [odb::dbNet_create $block "${prefix}_q"]
          }
          default {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
              }
            }
            lappend untouched $inst
          }
        }
      }
      incr row_y $row_height
    }
    lappend untouched $tie_net
    incr clusters
  }
}
# Connect the supplies before dont_touch is set, since global_connect skips dont_touch cells.
global_connect
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "Spares: $clusters clusters of [expr {[llength [concat {*}$spare_rows]]}] cells on $tile_rows x $columns tiles of [format %.2f $tile_width] x [format %.2f $tile_height] um"
