# Hold endpoints at FF alone on a routed database
#
# The ECO's repair times the nets that it edits on their old extracted wire: in run r15 it repaired
# hold to +5.1 ps, and sign-off then read -3.2 ps on a scan path between the completion data gate's
# registers and the tag table's (runs/two-corner-hold.rst). This session loads FF alone, reads the
# database's new extraction, and lists every endpoint whose hold slack is under the margin, for the
# ECO to repair.
#
# Environment: STAGE_DB, SPEF, OUT (the list to write: one Tcl list {pin slack_ps is_port} a line),
# MODE (full, low or shift), MARGIN (ps, default 2).

foreach name {STAGE_DB SPEF OUT MODE} {
  if {![info exists ::env($name)]} {
    puts "Hold list: FAIL $name is not set"
    exit 1
  }
}
set stage_input $::env(STAGE_DB)
set corners {FF}
set mode $::env(MODE)
set margin [expr {[info exists ::env(MARGIN)] ? double($::env(MARGIN)) : 2.0}]
source flow/load.tcl
if {![file exists $::env(SPEF)]} {
  puts "Hold list: FAIL no parasitics $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set channel [open $::env(OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$path pin]
  set slack [sta::time_sta_ui [$path slack]]
  puts $channel [list [get_full_name $pin] [format %.2f $slack] [$pin is_top_level_port]]
  puts [format "Hold list: %s %.2f ps" [get_full_name $pin] $slack]
  incr count
}
close $channel
puts [format "Hold list: %s at FF alone, %d endpoints under %.1f ps, worst slack %.2f ps" $mode $count $margin \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
