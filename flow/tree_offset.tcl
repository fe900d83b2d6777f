# Entry gate's registers against the clk_core means

foreach name {STAGE_DB SPEF OUT} {
  if {![info exists ::env($name)]} {
    puts "Tree offset: FAIL $name is not set"
    exit 1
  }
}
set stage_input $::env(STAGE_DB)
if {![file exists $stage_input]} {
  puts "Tree offset: FAIL no database $stage_input"
  exit 1
}
set corners {SS}
set gate_name u_dispatcher/u_entry_gate/u_icg
source flow/load.tcl
set block [ord::get_db_block]

# the offset that the tree stage aims the gate's registers by
set channel [open flow/cts.tcl]
set text [read $channel]
close $channel
if {![regexp "set ::route_offsets \\{$gate_name (\[-0-9.\]+)\\}" $text -> aimed]} {
  puts "Tree offset: FAIL no route offset for $gate_name in flow/cts.tcl"
  exit 1
}

# Estimate the wires as the tree stage does (clock wires on M2), or read the extracted ones.
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "placement"} {
  set_wire_rc -clock -layer M2
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M2"
} elseif {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "read from [file tail $::env(SPEF)]"
} else {
  puts "Tree offset: FAIL no parasitics $::env(SPEF)"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/full.sdc
set_propagated_clock [all_clocks]
puts "Tree offset: [file tail $stage_input] at SS, parasitics $parasitics"

# midpoint of the early and late rise in ps, as the tree stage and the clock report take it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# clk_core register clock pins by instance name, as the database spells it
proc db_name {pin} {
  return [[sta::sta_to_db_inst [$pin instance]] getName]
}
set registers {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_core"} continue
  dict set registers [db_name $pin] $pin
}

# registers below the gate, through the tree's buffers
set gate [$block findInst $gate_name]
if {$gate eq "NULL"} {
  puts "Tree offset: FAIL no clock gate $gate_name"
  exit 1
}
set gated {}
set pending [list [[$gate findITerm GCLK] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[dict exists $registers [$inst getName]]} {
      lappend gated [$inst getName]
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ne $net} {
        lappend pending $output
      }
    }
  }
}
set gated [lsort -unique $gated]

# port registers of clk_core, as the clock report finds them
set patterns {db_* rd_* cpl_* ent_* hd_*}
set ported {}
set inputs [get_ports $patterns -filter "direction == input"]
set outputs [get_ports $patterns -filter "direction == output"]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  dict set ported [db_name $pin] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  dict set ported [db_name $pin] 1
}
set ported [lmap name [dict keys $ported] {expr {[dict exists $registers $name] ? $name : [continue]}}]

proc mean {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [arrival [dict get $::registers $name]]}]
  }
  return [expr {$sum / [llength $names]}]
}

set groups [list gate $gated ports $ported all [dict keys $registers]]
foreach {group names} $groups {
  if {![llength $names]} {
    puts "Tree offset: FAIL no $group registers found"
    exit 1
  }
}
set figures {}
foreach {group names} $groups {
  dict set figures $group [list [llength $names] [mean $names]]
  puts [format "Tree offset: %-5s %5d registers, mean arrival %.1f ps" $group [llength $names] [mean $names]]
}
set gate_mean [lindex [dict get $figures gate] 1]
dict set figures against_ports [expr {$gate_mean - [lindex [dict get $figures ports] 1]}]
dict set figures against_all [expr {$gate_mean - [lindex [dict get $figures all] 1]}]
dict set figures database [file tail $stage_input]
dict set figures parasitics $parasitics
puts [format "Tree offset: gate registers %+.1f ps from the port-register mean, %+.1f from the mean of all" \
        [dict get $figures against_ports] [dict get $figures against_all]]
set channel [open $::env(OUT) w]
puts $channel $figures
close $channel

# Set the routed figures beside the estimated ones when those are named.
if {[info exists ::env(ESTIMATED)]} {
  if {![file exists $::env(ESTIMATED)]} {
    puts "Tree offset: FAIL no estimated figures $::env(ESTIMATED)"
    exit 1
  }
  set channel [open $::env(ESTIMATED)]
  set estimated [read $channel]
  close $channel
  puts ""
  puts "$gate_name registers, mean clock arrival at SS against two means (ps)"
  puts "estimated: [dict get $estimated database], [dict get $estimated parasitics]"
  puts "routed:    [dict get $figures database], [dict get $figures parasitics]"
  puts [format "%-26s %10s %10s %11s %11s" against estimated routed difference "less $aimed"]
  foreach {key label} {against_ports "port-register mean" against_all "all-register mean"} {
    set before [dict get $estimated $key]
    set after [dict get $figures $key]
    set moved [expr {$after - $before}]
    puts [format "%-26s %+10.1f %+10.1f %+11.1f %+11.1f" $label $before $after $moved [expr {$moved - $aimed}]]
  }
  foreach group {gate ports all} {
    lassign [dict get $estimated $group] count_before mean_before
    lassign [dict get $figures $group] count_after mean_after
    puts [format "%-26s %10s %10s" "$group registers" $count_before $count_after]
  }
}
