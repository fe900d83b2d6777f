# Placed timing of one mode and the worst path of each unit

set mode $::env(MODE)
set stage_input $::env(STAGE_DB)
source flow/load.tcl
estimate_parasitics -placement

set report [open $reports/timing_$mode.txt w]
puts $report "mode $mode, [file tail $stage_input], slow corner, estimated parasitics"

# worst endpoint of each unit, named by its first level of hierarchy
set worst {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e20} continue
  set name [get_full_name $pin]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "ports"}]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
}

# worst slack, total negative slack, then start, end, slack and logic levels of each unit
set worst_slack [tcl::mathfunc::min {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
puts $report [format "setup worst slack %.1f ps, TNS %.1f ps" $worst_slack [sta::total_negative_slack_cmd max]]
puts $report [format "%-16s %9s %6s  %s" unit slack levels "start -> end"]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  set path_end [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set points [get_property $path_end points]
  set levels 0
  foreach point [lrange $points 1 end] {
    set point_pin [get_property $point pin]
    if {[sta::pin_direction $point_pin] eq "output" && ![$point_pin is_top_level_port]} {
      incr levels
    }
  }
  set start [get_full_name [get_property [lindex $points 0] pin]]
  puts $report [format "%-16s %9.1f %6d  %s -> %s" $unit $slack [expr {max(0, $levels - 1)}] $start [get_full_name $pin]]
}
close $report
puts [exec cat $reports/timing_$mode.txt]
