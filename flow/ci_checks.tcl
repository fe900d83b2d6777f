# Constraint, macro and supply checks on a placed database

set mode $::env(MODE)
set stage_input $::env(STAGE_DB)
set failures {}

# Make every pattern of an object query that the constraints run fail when it matches nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args} {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [checked_QUERY -quiet {*}$options $pattern]]} {
          lappend ::failures "QUERY $pattern matches nothing"
        }
      }
    }
    return $found
  }]
}

source flow/load.tcl
estimate_parasitics -placement
puts "Checks: constraints of $mode read"

# Collect the ports that full false paths cut, from the constraints as the timer holds them. Their
# endpoints are untimed on purpose.
set cut_from {}
set cut_to {}
set written $reports/ci_constraints_[file tail $mode].sdc
write_sdc $written
set sdc [open $written]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
foreach line [split $text "\n"] {
  if {![string match set_false_path* $line] || [regexp -- {-(setup|hold)} $line]} continue
  foreach {option list} {from cut_from to cut_to} {
    if {[regexp -- "-$option (.*?)( -(from|to|through) |$)" $line -> section]} {
      foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $section] {
        lappend $list $name
      }
    }
  }
}

# unconstrained endpoints
# Constant pins, clock pins and outputs that drive nothing end no path. In SHIFT, OpenSTA passes no
# clock edge through a clock gate whose test enable is held high, so clk_core reaches no register
# there; that mode's endpoints are left to sign-off's early run.
set block [ord::get_db_block]
if {$mode ne "shift"} {
  set clock_ports [list [get_ports clk_core_north] [get_ports clk_core_south]]
  set unconstrained 0
  foreach pin [sta::endpoints] {
    if {$pin in $clock_ports || [sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[sta::pin_direction $pin] eq "output" && ![$pin is_top_level_port]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup eq "" || $setup > 1e20) && ($hold eq "" || $hold > 1e20)} {
      if {[get_full_name $pin] in $cut_to} continue
      set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]
      if {[llength $starts] && [llength [lmap start $starts { expr {$start in $cut_from ? [continue] : $start} }]] == 0} continue
      if {[incr unconstrained] <= 10} {
        lappend failures "unconstrained endpoint [get_full_name $pin]"
      }
    }
  }
  puts "Checks: $unconstrained unconstrained endpoints in $mode"
}

# macros: placed and fixed, inside the core, on the grid, in a legal orientation, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Checks: [llength $macros] macros"

# supplies: every supply pin on its net, and each grid connected
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr open] <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "the $net grid is not connected: $message"
  }
}
puts "Checks: $open supply pins off their net"

# verdict
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] check failures in $mode"
}
puts "Checks: $mode passed"
