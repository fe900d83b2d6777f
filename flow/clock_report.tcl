# Clock tree report

set mode $::env(MODE)
set stage_input $::env(STAGE_DB)
if {![file exists $stage_input]} {
  puts "Clocks: FAIL no database $stage_input"
  exit 1
}

# One corner a session: with two loaded, clk_core takes the slow corner's latency up to the mux at
# the fast corner too.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF TT}} {
  puts "Clocks: FAIL CORNER must be SS, FF or TT, not $corner"
  exit 1
}
set corners [list $corner]
source flow/load.tcl
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# limits in ps
set skew_limit 80.0
set insertion_limit 350.0
set port_register_limit 30.0

# The two forwarded clocks feed neighbours whose port registers are held to 30 ps of the block's
# mean arrival, so their branches must match to the same 30 ps.
set forwarded_limit 30.0

set mux_output_name u_clock_reset/u_clock_or/u_or/Y
set forwarded_ports {clk_core_north clk_core_south}
set port_groups {
  clk_core {db_* rd_* cpl_* ent_* hd_*}
  clk_fab  {fab_in_* fab_out_*}
  pclk     {apb_*}
}

# Apply a deliberate fault from tests/cases when one is named, to see the report fail.
if {[info exists ::env(CASE)]} {
  puts "Clocks: applying [file tail $::env(CASE)]"
  source $::env(CASE)
}

# stop if load.tcl has loaded more than the one corner
if {[llength [sta::scenes]] != 1} {
  puts "Clocks: FAIL [llength [sta::scenes]] corners loaded; the report reads one corner"
  exit 1
}

# parasitics from the most advanced stage the database holds
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# A global-route database holds no routes: read its guides back when they are named.
if {[info exists ::env(GUIDES)]} {
  if {![file exists $::env(GUIDES)]} {
    puts "Clocks: FAIL no guides file $::env(GUIDES)"
    exit 1
  }
  read_guides $::env(GUIDES)
}
# Propagate the clocks before the parasitics are estimated: the estimate leaves out the nets of an
# ideal clock, and the tree's arrivals then come out with no wire.
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} {
    puts "Clocks: FAIL no parasitics file $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "read from [file tail $::env(SPEF)]"
} elseif {$routed} {
  source flow/extract.tcl
  extract_routed $reports/clock_${mode}_[string tolower $corner].spef
  set parasitics "extracted from detailed routing"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "Clocks: mode $mode, [file tail $stage_input], corner $corner, parasitics $parasitics"

# Take a pin's arrival as the midpoint of its early and late rise, so that OCV derates cancel.
# Every sink is a rising-edge clock pin.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# register and macro clock pins by clock
set sinks {}
set sinks_by_pin {}
set unclocked {}
set multiple {}
set falling {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master]} continue
  if {[string match DFFL* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    lappend falling [get_full_name $pin]
  }
  dict lappend sinks_by_pin registers $pin
}
if {[llength $falling]} {
  fail "[llength $falling] latches or falling-edge registers, which the report cannot judge, first [lindex $falling 0]"
}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict lappend sinks_by_pin macros $pin
      }
    }
  }
}
foreach kind {registers macros} {
  if {![dict exists $sinks_by_pin $kind]} {
    puts "Clocks: FAIL no $kind clock pins found"
    exit 1
  }
  foreach pin [dict get $sinks_by_pin $kind] {
    set names [clock_names $pin]
    if {[llength $names] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[llength $names] > 1} {
      lappend multiple "[get_full_name $pin] ([join $names {, }])"
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend sinks [lindex $names 0] [list $kind $pin $time]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}
if {[llength $multiple]} {
  fail "[llength $multiple] sinks reached by more than one clock, first [lindex $multiple 0]"
}

# counts and arrivals

proc summary {entries} {
  set times [lmap entry $entries {lindex $entry 2}]
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $minimum $mean $maximum]
}

set table {}
lappend table [format "%-14s %-10s %6s %8s %8s %8s %7s" clock sinks count min mean max spread]
set means {}
set skews {}
foreach clock {clk_core clk_fab pclk clk_a clk_b} {
  if {![dict exists $sinks $clock]} {
    fail "$clock reaches no register or macro clock pin"
    continue
  }
  set all [dict get $sinks $clock]
  set registers [lsearch -all -inline -index 0 $all registers]
  set macros [lsearch -all -inline -index 0 $all macros]
  foreach {label entries} [list registers $registers "SRAM pins" $macros all $all] {
    if {![llength $entries]} continue
    lassign [summary $entries] count minimum mean maximum
    lappend table [format "%-14s %-10s %6d %8.1f %8.1f %8.1f %7.1f" \
      $clock $label $count $minimum $mean $maximum [expr {$maximum - $minimum}]]
  }

  # Port budgets count from the mean over registers alone, so port registers and forwarded
  # clocks are judged against that mean too.
  if {[llength $registers]} {
    dict set means $clock [lindex [summary $registers] 2]
  } else {
    fail "$clock reaches no register"
  }
  lassign [summary $all] count minimum mean maximum
  dict set skews $clock [list [expr {$maximum - $minimum}] \
    [get_full_name [lindex [lsort -real -index 2 $all] 0 1]] \
    [get_full_name [lindex [lsort -real -index 2 $all] end 1]]]
}

# every SRAM clock pin on clk_core
set off_core [lsearch -all -inline -not -exact [lmap pin [dict get $sinks_by_pin macros] {
  lindex [clock_names $pin] 0
}] clk_core]
if {[llength $off_core]} {
  fail "[llength $off_core] SRAM clock pins not on clk_core"
}

# insertion below the clock mux
set mux_output [get_pins -quiet $mux_output_name]
if {![llength $mux_output]} {
  puts "Clocks: FAIL no mux output pin $mux_output_name"
  exit 1
}
set mux_time [arrival $mux_output]
if {$mux_time eq "" || [clock_names $mux_output] ne "clk_core"} {
  puts "Clocks: FAIL clk_core does not arrive at $mux_output_name"
  exit 1
}
set insertion ""
if {[dict exists $sinks clk_core]} {
  set ordered [lsort -real -index 2 [dict get $sinks clk_core]]
  set insertion [expr {[lindex $ordered end 2] - $mux_time}]
  set insertion_pin [get_full_name [lindex $ordered end 1]]
  set shortest [expr {[lindex $ordered 0 2] - $mux_time}]
}

# forwarded clocks
set forwarded {}
foreach name $forwarded_ports {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    puts "Clocks: FAIL no port $name"
    exit 1
  }
  set time [arrival [sta::get_port_pin $port]]
  if {$time eq ""} {
    puts "Clocks: FAIL no clock arrives at port $name"
    exit 1
  }
  dict set forwarded $name $time
}

# port registers: registers that take data from a port of the clock or drive one
# A clock gate whose enable comes from a port is listed apart. It is no register, and its clock
# pin sits above the tree's leaves.
proc port_registers {patterns} {
  set clock_pins {}
  set gate_pins {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set found {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      lappend found {*}[get_pins -of_objects [$pin instance] -filter "is_clock == 1"]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        lappend found $pin
      }
    }
  }
  foreach pin $found {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      dict set gate_pins [get_full_name $pin] $pin
    } else {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  return [list [llength [get_ports -quiet $patterns]] [dict values $clock_pins] [dict values $gate_pins]]
}

# the pin farthest from the mean, with its signed offset
proc farthest {pins mean} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set offset [expr {[arrival $pin] - $mean}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

set port_table {}
set gate_table {}
foreach {clock patterns} $port_groups {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} {
      fail "no port matches $pattern"
    }
  }
  lassign [port_registers $patterns] port_count clock_pins gate_pins
  if {![llength $clock_pins]} {
    fail "no port registers found for $clock"
    continue
  }
  if {![dict exists $means $clock]} continue
  set mean [dict get $means $clock]
  set foreign {}
  foreach pin [concat $clock_pins $gate_pins] {
    if {[clock_names $pin] ne $clock || [arrival $pin] eq ""} {
      lappend foreign [get_full_name $pin]
    }
  }
  if {[llength $foreign]} {
    fail "[llength $foreign] port registers of $clock are not clocked by it, first [lindex $foreign 0]"
    continue
  }
  dict set port_table $clock [list $port_count [llength $clock_pins] $mean {*}[farthest $clock_pins $mean]]
  if {[llength $gate_pins]} {
    dict set gate_table $clock [list [llength $gate_pins] {*}[farthest $gate_pins $mean]]
  }
}

# report

set lines {}
lappend lines "Clock arrivals in ps, mode $mode, corner $corner, [file tail $stage_input], parasitics $parasitics"
lappend lines "Arrival is the midpoint of the early and late rise at the clock pin, counted from the clock port."
lappend lines ""
lappend lines {*}$table
lappend lines ""
dict for {clock entry} $skews {
  lassign $entry skew earliest latest
  lappend lines [format "%-8s earliest sink %s, latest %s" $clock $earliest $latest]
}
lappend lines ""
lappend lines [format "clk_core mux output %s at %.1f" $mux_output_name $mux_time]
if {$insertion ne ""} {
  lappend lines [format "clk_core insertion from the mux output: %.1f to %.1f, longest at %s" \
    $shortest $insertion $insertion_pin]
}
lappend lines ""
set core_mean [expr {[dict exists $means clk_core] ? [dict get $means clk_core] : ""}]
lappend lines [format "%-16s %8s %12s %12s" port arrival "from mux" "to reg mean"]
foreach name $forwarded_ports {
  set time [dict get $forwarded $name]
  lappend lines [format "%-16s %8.1f %12.1f %12s" $name $time [expr {$time - $mux_time}] \
    [expr {$core_mean eq "" ? "-" : [format %.1f [expr {$core_mean - $time}]]}]]
}
lassign [dict values $forwarded] north south
set forwarded_difference [expr {$north - $south}]
lappend lines [format "clk_core_north - clk_core_south: %.1f" $forwarded_difference]
lappend lines ""
lappend lines [format "%-10s %6s %10s %8s %8s  %s" clock ports registers mean worst "worst register"]
dict for {clock row} $port_table {
  lassign $row port_count register_count mean worst worst_pin
  lappend lines [format "%-10s %6d %10d %8.1f %+8.1f  %s" $clock $port_count $register_count $mean $worst $worst_pin]
}
dict for {clock row} $gate_table {
  lassign $row gate_count worst worst_pin
  lappend lines [format "%-10s clock gates with a port enable: %d, farthest %+.1f at %s" $clock $gate_count $worst $worst_pin]
}

# verdict against the limits

proc judge {label value limit} {
  set state [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$state eq "FAIL"} {
    fail [format "%s %.1f ps over %.0f ps" $label $value $limit]
  }
  return [format "%-4s %-44s %8.1f %8.0f" $state $label $value $limit]
}

lappend lines ""
lappend lines [format "%-4s %-44s %8s %8s" "" target ps limit]
foreach clock {clk_core clk_fab} {
  if {[dict exists $skews $clock]} {
    lassign [dict get $skews $clock] skew early late
    lappend lines [judge "$clock skew ($mode $corner)" $skew $skew_limit]
  }
}
if {$insertion ne ""} {
  lappend lines [judge "clk_core insertion from the mux ($mode $corner)" $insertion $insertion_limit]
}
lappend lines [judge "forwarded clocks, north against south" [expr {abs($forwarded_difference)}] $forwarded_limit]

# A neighbour can only add insertion, so a forwarded clock must not arrive after the registers.
if {$core_mean ne ""} {
  foreach name $forwarded_ports {
    lappend lines [judge "$name after the register mean" [expr {[dict get $forwarded $name] - $core_mean}] 0.0]
  }
}
dict for {clock row} $port_table {
  lappend lines [judge "$clock port registers from their mean" [expr {abs([lindex $row 3])}] $port_register_limit]
}
lappend lines "info clk_a, clk_b and pclk skew and clock gates with a port enable are reported without a limit"

# Clock-pin slew, the worst rising slew at each clock's register and macro clock pins, reported
# without a limit: the command holds it to 60 ps at TT.
set worst_slew {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew > 1e6} continue
  foreach clock [clock_names $pin] {
    if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
      dict set worst_slew $clock [list $slew [get_full_name $pin]]
    }
  }
}
dict for {clock entry} $worst_slew {
  lappend lines [format "info %-8s worst clock-pin slew %6.1f ps at %s" $clock {*}$entry]
}

foreach message $failures {
  lappend lines "FAIL $message"
}
set verdict [expr {[llength $failures] ? "FAIL, [llength $failures] misses" : "PASS"}]
lappend lines "Clocks: $verdict"

set report_file $reports/clock_${mode}_[string tolower $corner][expr {[info exists ::env(CASE)] ? "_case" : ""}].txt
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "Clocks: report in $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
