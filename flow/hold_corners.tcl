# Hold at FF with one corner loaded or two

foreach name {STAGE_DB SPEF CORNERS OUT} {
  if {![info exists ::env($name)]} {
    puts "Hold corners: FAIL $name is not set"
    exit 1
  }
}
set stage_input $::env(STAGE_DB)
set corners $::env(CORNERS)
if {[lsearch -exact $corners FF] < 0 || [llength [lsearch -all -inline -not -regexp $corners {^(SS|FF|TT)$}]]} {
  puts "Hold corners: FAIL CORNERS must name FF and only SS, TT or FF, not $corners"
  exit 1
}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "full"}]
set spef_read [expr {[info exists ::env(SPEF_READ)] ? $::env(SPEF_READ) : "corner"}]
set limit [expr {[info exists ::env(LIMIT)] ? double($::env(LIMIT)) : 20.0}]
source flow/load.tcl
if {![file exists $::env(SPEF)]} {
  puts "Hold corners: FAIL no parasitics $::env(SPEF)"
  exit 1
}

# Read the SPEF for each corner, as the ECO does, or once for all of them (SPEF_READ=once).
if {$spef_read eq "once" || [llength $corners] == 1} {
  read_spef $::env(SPEF)
} else {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set label "[join $corners +], SPEF read [expr {[llength $corners] > 1 ? $spef_read : "once"}]"
puts "Hold corners: $mode on [file tail $stage_input] with $label"
set scene [expr {[llength $corners] > 1 ? {-scenes FF} : {}}]

# expand the named endpoints' worst FF hold path, with the nets named in NETS
proc expand {when} {
  global scene label
  if {[info exists ::env(ENDPOINTS)]} {
    foreach pin $::env(ENDPOINTS) {
      puts "Hold corners: FF hold path to $pin, $label, $when"
      report_checks -path_delay min {*}$scene -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 2
    }
  }
  if {[info exists ::env(NETS)]} {
    foreach net $::env(NETS) {
      puts "Hold corners: net $net, $when"
      report_net {*}[expr {[llength $::corners] > 1 ? {-scene FF} : {}}] -digits 2 $net
    }
  }
}
expand "as read"

# Replay the ECO's repairs, without its routes, when asked (REPAIR=1): the commands and margins of
# flow/eco.tcl, to see the slacks that its session judged them by.
if {[info exists ::env(REPAIR)] && $::env(REPAIR)} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 72
  set core_ports [get_ports {db_* rd_* cpl_* ent_* hd_*}]
  set_false_path -hold -from $core_ports
  set_false_path -hold -to $core_ports
  repair_timing -hold -hold_margin 5 -max_utilization 72 -max_buffer_percent 5
  unset_path_exceptions -hold -from $core_ports
  unset_path_exceptions -hold -to $core_ports
  expand "after the replayed repairs"
}

# List the FF hold endpoints under the limit. The paths do not outlive the next timing update, so
# their pins and slacks are taken at once.
set rows {}
foreach path [find_timing_paths -path_delay min {*}$scene -slack_max $limit -group_path_count 5000 -endpoint_path_count 1] {
  lappend rows [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
set channel [open $::env(OUT) w]
foreach row $rows {
  puts $channel [list [lindex $row 0] [format %.2f [lindex $row 1]]]
}
close $channel
puts [format "Hold corners: %d endpoints under %.1f ps at FF, worst %.2f ps" [llength $rows] $limit \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Set the list beside that of another session when one is named, largest difference first.
if {[info exists ::env(OTHER)]} {
  if {![file exists $::env(OTHER)]} {
    puts "Hold corners: FAIL no list $::env(OTHER)"
    exit 1
  }
  set other {}
  set channel [open $::env(OTHER)]
  while {[gets $channel line] >= 0} {
    dict set other [lindex $line 0] [lindex $line 1]
  }
  close $channel
  set pairs {}
  foreach row $rows {
    lassign $row pin slack
    if {![dict exists $other $pin]} continue
    set difference [expr {$slack - [dict get $other $pin]}]
    lappend pairs [list $pin $slack [dict get $other $pin] $difference [expr {abs($difference)}]]
  }
  puts [format "%-56s %10s %10s %8s" endpoint "this" "other" "this-other"]
  foreach pair [lrange [lsort -real -decreasing -index 4 $pairs] 0 19] {
    puts [format "%-56s %10.2f %10.2f %8.2f" {*}[lrange $pair 0 3]]
  }
  set scan [lsearch -all -inline -glob -index 0 $pairs */SI]
  puts "Hold corners: scan endpoints, largest difference first"
  foreach pair [lrange [lsort -real -decreasing -index 4 $scan] 0 9] {
    puts [format "%-56s %10.2f %10.2f %8.2f" {*}[lrange $pair 0 3]]
  }
}
