# Clock-pin slew at TT on a routed database, by leaf net
#
# Sign-off holds the rising slew at every register and macro clock pin to 60 ps at TT. The flow's
# sessions load SS and FF, so this runs in a session of its own with TT alone, reads the database's
# extracted wires, and lists each leaf net that has a clock pin over the limit, for the ECO to split
# (flow/eco.tcl). The list is written even when it is empty; any net that a buffer does not drive is
# an error, since the ECO could not split it.
#
# Environment: STAGE_DB (routed database), SPEF (its extraction, or "placement" to estimate the wires
# from placement, for a trial of this script before routing), OUT (the list to write), LIMIT (ps,
# default 55: five under the bar, for the ECO's reroutes), MODE (default full).

foreach name {STAGE_DB SPEF OUT} {
  if {![info exists ::env($name)]} {
    puts "Clock slew: FAIL $name is not set"
    exit 1
  }
}
set stage_input $::env(STAGE_DB)
set corners {TT}
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "full"}]
set limit [expr {[info exists ::env(LIMIT)] ? double($::env(LIMIT)) : 55.0}]
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "placement"} {
  estimate_parasitics -placement
} elseif {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  puts "Clock slew: FAIL no parasitics $::env(SPEF)"
  exit 1
}

set pins {}
foreach master $macro_masters {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
}
foreach pin [all_registers -clock_pins] {
  lappend pins $pin
}
if {[llength $pins] == 0} {
  puts "Clock slew: FAIL no clock pins found"
  exit 1
}

set worst 0.0
set worst_pin ""
set over {}
set unread 0
foreach pin $pins {
  set slew [get_property $pin slew_max_rise]
  if {![string is double -strict $slew] || $slew > 1e6} {
    incr unread
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew <= $limit} continue
  set net [sta::sta_to_db_net [$pin net]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    puts "Clock slew: FAIL [get_full_name $pin] at [format %.1f $slew] ps on [$net getName], which no buffer drives"
    exit 1
  }
  set name [$net getName]
  puts [format "Clock slew: %s %.1f ps on %s" [get_full_name $pin] $slew $name]
  set count [expr {[dict exists $over $name] ? [lindex [dict get $over $name] 1] + 1 : 1}]
  set net_worst [expr {[dict exists $over $name] ? max($slew, [lindex [dict get $over $name] 0]) : $slew}]
  dict set over $name [list $net_worst $count]
}
# A clock pin that no clock reaches in this mode has no slew; the count is reported.
if {$unread} {
  puts "Clock slew: $unread clock pins without a slew (unclocked)"
}
set channel [open $::env(OUT) w]
dict for {name entry} $over {
  # a Tcl list, so that the backslashes of escaped names survive the ECO's reading
  puts $channel [list $name [format %.1f [lindex $entry 0]] [lindex $entry 1]]
}
close $channel
puts [format "Clock slew: %d clock pins at TT, worst %.1f ps at %s; %d leaf nets over %.1f ps" \
        [llength $pins] $worst $worst_pin [dict size $over] $limit]
