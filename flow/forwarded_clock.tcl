# Forwarded clocks against the register arrival

foreach name {STAGE_DB SPEF} {
  if {![info exists ::env($name)]} {
    puts "Forwarded: FAIL $name is not set"
    exit 1
  }
}
set stage_input $::env(STAGE_DB)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  puts "Forwarded: FAIL CORNER must be SS, TT or FF, not $corner"
  exit 1
}
set corners [list $corner]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "full"}]
source flow/load.tcl
if {![file exists $::env(SPEF)]} {
  puts "Forwarded: FAIL no parasitics $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "Forwarded: $mode at $corner on [file tail $stage_input], parasitics [file tail $::env(SPEF)]"

# early and late rise in ps at a pin
proc rise {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
  }
  return [list $early $late]
}

# Take the reference register of the constraints' port budgets, the one nearest the mean, or the
# register named in REFERENCE (the slow corner's, to match a table written at another corner).
if {[info exists ::env(REFERENCE)]} {
  set reference [get_pins -quiet $::env(REFERENCE)]
  if {[llength $reference] != 1} {
    puts "Forwarded: FAIL REFERENCE $::env(REFERENCE) matches [llength $reference] pins"
    exit 1
  }
} else {
  set reference [lindex [at_mean_arrival clk_core] end]
}

# clk_core register clock pins, clock gates left out
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_core"} continue
  lappend registers $pin
}
if {![llength $registers]} {
  puts "Forwarded: FAIL no clk_core register clock pins"
  exit 1
}
puts "Forwarded: [llength $registers] clk_core registers, reference [get_full_name $reference]"

# arrivals as {early late} for the mean, the reference and each forwarded port
proc measure {registers reference} {
  set early_sum 0.0
  set late_sum 0.0
  foreach pin $registers {
    lassign [rise $pin] early late
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
  }
  set count [llength $registers]
  set figures [dict create mean [list [expr {$early_sum / $count}] [expr {$late_sum / $count}]]]
  dict set figures reference [rise $reference]
  foreach port {clk_core_north clk_core_south} {
    dict set figures $port [rise [sta::get_port_pin [get_ports $port]]]
  }
  return $figures
}

set derated [measure $registers $reference]

# Time again without derates. Early and late still differ then, because the kit's pin capacitances
# are ranges and the late arrival takes their maximum.
unset_timing_derate
set underated [measure $registers $reference]

proc midpoint {pair} {
  return [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
}

set lines {}
lappend lines "Forwarded clocks, $mode at $corner, [file tail $stage_input], [file tail $::env(SPEF)]"
lappend lines "Arrivals in ps of the rising edge from the clock port; insertion is register less port."
lappend lines ""
lappend lines [format "%-24s %9s %9s %9s %19s" "" "" "" "" "without derates"]
lappend lines [format "%-24s %9s %9s %9s %9s %9s" arrival early late midpoint early late]
foreach key {mean reference clk_core_north clk_core_south} {
  lassign [dict get $derated $key] early late
  lappend lines [format "%-24s %9.1f %9.1f %9.1f %9.1f %9.1f" \
    [dict get {mean "clk_core register mean" reference "reference register" clk_core_north clk_core_north clk_core_south clk_core_south} $key] \
    $early $late [midpoint [list $early $late]] {*}[dict get $underated $key]]
}
lappend lines ""
lappend lines [format "reference register %s, %+.2f ps from the mean at its midpoint" [get_full_name $reference] \
  [expr {[midpoint [dict get $derated reference]] - [midpoint [dict get $derated mean]]}]]
lappend lines ""
lappend lines [format "%-16s %-22s %9s %9s %9s" port "insertion against" late midpoint "late, 1.0"]
foreach port {clk_core_north clk_core_south} {
  set table {}
  foreach key {reference mean} {
    set late [expr {[lindex [dict get $derated $key] 1] - [lindex [dict get $derated $port] 1]}]
    set middle [expr {[midpoint [dict get $derated $key]] - [midpoint [dict get $derated $port]]}]
    set plain [expr {[lindex [dict get $underated $key] 1] - [lindex [dict get $underated $port] 1]}]
    dict set table $key [list $late $middle $plain]
    lappend lines [format "%-16s %-22s %9.1f %9.1f %9.1f" $port \
      [dict get {reference "reference register" mean "register mean"} $key] $late $middle $plain]
  }

  # Split the table's figure (late, reference) from the report's (midpoint, mean) both ways round.
  lassign [dict get $table reference] reference_late reference_middle reference_plain
  lassign [dict get $table mean] mean_late mean_middle
  lappend lines [format "%-16s late against midpoint %+.2f at the reference, %+.2f at the mean" "" \
    [expr {$reference_late - $reference_middle}] [expr {$mean_late - $mean_middle}]]
  lappend lines [format "%-16s of which the late derate %+.2f, the pin capacitance ranges %+.2f" "" \
    [expr {$reference_late - $reference_plain}] [expr {$reference_plain - $reference_middle}]]
  lappend lines [format "%-16s reference against mean %+.2f on late arrivals, %+.2f on midpoints" "" \
    [expr {$reference_late - $mean_late}] [expr {$reference_middle - $mean_middle}]]
  lappend lines [format "%-16s table less report %+.2f" "" [expr {$reference_late - $mean_middle}]]
}

puts [join $lines \n]
if {[info exists ::env(OUT)]} {
  set channel [open $::env(OUT) w]
  puts $channel [join $lines \n]
  close $channel
  puts "Forwarded: written to $::env(OUT)"
}
