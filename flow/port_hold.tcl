# Hold of the ports at the fast corner alone, by slower threshold voltage on the routed wires

# The ECO's session loads SS and FF together, and with both loaded the generated clk_core takes the
# slow corner's latency up to the mux at FF too, which cancels between two clk_core registers but not
# at a port. The ECO therefore leaves the clk_core ports' hold to the hold stage's 30 ps, and in r13
# the route took one of them, cpl_data[206] into u_completion/port_data[206], to -4.0 ps at FF in
# sign-off (runs/r13.rst). This stage times the ECO's database, with the clock trim stage's swaps
# (flow/clock_trim.tcl), at FF alone over the ECO's extracted wires,
# as sign-off does, and gives each path whose hold slack is under the margin a slower threshold
# voltage on its data cells (SLVT to LVT to RVT), from the endpoint back, until it meets. A cell of
# another flavor has the same footprint and pins, so the routed wires stay as they are. Setup is
# then checked at SS alone in a session of its own, and the stage fails if it misses.

set stage_input $::env(FLOW_DIR)/results/5_3_trim.odb
set spef $::env(FLOW_DIR)/results/5_3_leaves.spef
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : ""}]
set corners [expr {$check eq "setup" ? {SS} : {FF}}]
if {$check ne ""} {
  set stage_input $::env(FLOW_DIR)/results/5_4_hold.odb
}
source flow/load.tcl
if {![file exists $spef]} {
  error "no extracted parasitics $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/full.sdc
set_propagated_clock [all_clocks]

proc worst {min_max} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]]
}

# the next faster flavor of a cell's master, or "" at SLVT or for a cell with none
proc faster_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base flavor]} {
    return ""
  }
  set next [expr {$flavor eq "R" ? "L" : "SL"}]
  set master [[ord::get_db] findMaster $base$next]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# the data path's cells of a timing path from the endpoint back, without its end and start points
proc data_cells {path} {
  set data_path [$path path]
  set start_pin [[$data_path start_path] pin]
  set cells {}
  foreach pin [lrange [$data_path pins] 1 end] {
    if {$pin eq $start_pin} break
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# Setup at SS alone. An endpoint that misses gets a faster threshold voltage on its data cells, from
# the endpoint back, until it meets. r20's ECO left fab_out_data[77] at -10.6 ps in this session,
# with no hold swap made, although the ECO's session of SS and FF together had met it. The hold
# session after this one checks that the swaps left every hold path met at FF.
if {$check eq "setup"} {
  set setup [worst max]
  puts "Port hold: setup at SS alone after the swaps, worst slack $setup ps"
  if {$setup < 0} {
    set swaps 0
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [$path pin]] [[$path pin] is_top_level_port]
    }
    foreach {endpoint is_port} $endpoints {
      set object [expr {$is_port ? [get_ports $endpoint] : [get_pins $endpoint]}]
      set path [lindex [find_timing_paths -path_delay max -to $object -group_path_count 1] 0]
      set slack [sta::time_sta_ui [$path slack]]
      foreach inst [data_cells $path] {
        while {$slack < 1.0} {
          set master [faster_master [[$inst getMaster] getName]]
          if {$master eq ""} break
          set old [[$inst getMaster] getName]
          $inst swapMaster $master
          incr swaps
          set slack [get_property $object slack_max]
          puts [format "Port hold: setup %s %s to %s, %s at %.1f ps" [$inst getName] $old [$master getName] $endpoint $slack]
        }
        if {$slack >= 1.0} break
      }
    }
    set setup [worst max]
    puts "Port hold: $swaps setup swaps; SS alone after, worst setup slack $setup ps"
    write_db $results/5_4_hold.odb
  }
  report_checks -path_delay max -group_path_count 3 -format end
  if {$setup < 0} {
    error "setup misses at SS after the threshold voltage swaps: $setup ps"
  }
  exit
}

# hold at FF alone once more, after the setup swaps
if {$check eq "hold"} {
  set hold [worst min]
  puts "Port hold: FF alone after the setup swaps, worst hold slack $hold ps"
  report_checks -path_delay min -group_path_count 3 -format end
  if {$hold < 0} {
    error "hold misses at FF after the setup swaps: $hold ps"
  }
  exit
}

# ps of hold slack that each path keeps at FF: sign-off read r13's worst hold at FF within 0.1 ps
# of this session (-4.019 and -4.0 ps)
set margin 2.0
set flavors {SL L R}
set block [ord::get_db_block]
set db [ord::get_db]
puts "Port hold: FF alone before, worst hold slack [worst min] ps"

# the next slower flavor of a cell's master, or "" at RVT or for a cell with none
proc slower_master {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master_name -> base flavor]} {
    return ""
  }
  set next [expr {$flavor eq "SL" ? "L" : "R"}]
  set master [[ord::get_db] findMaster $base$next]
  return [expr {$master eq "NULL" ? "" : $master}]
}

set swaps 0
# The paths that find_timing_paths gives do not outlive a swap, so the endpoints are listed first and
# each one's worst path is found again.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [$path pin]] [[$path pin] is_top_level_port]
}
puts "Port hold: [expr {[llength $endpoints] / 2}] endpoints under $margin ps at FF"
foreach {endpoint is_port} $endpoints {
  set object [expr {$is_port ? [get_ports $endpoint] : [get_pins $endpoint]}]
  set path [lindex [find_timing_paths -path_delay min -to $object -group_path_count 1] 0]
  set slack [sta::time_sta_ui [$path slack]]
  # The data path's cells from the endpoint back, without its end and start points. The pins run from
  # the endpoint back and go on into the launching clock's tree, so the walk stops at the start point.
  set data_path [$path path]
  set start_pin [[$data_path start_path] pin]
  set cells {}
  foreach pin [lrange [$data_path pins] 1 end] {
    if {$pin eq $start_pin} break
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    while {$slack < $margin} {
      set master [slower_master [[$inst getMaster] getName]]
      if {$master eq ""} break
      set old [[$inst getMaster] getName]
      $inst swapMaster $master
      incr swaps
      set slack [get_property $object slack_min]
      puts [format "Port hold: %s %s to %s, %s at %.1f ps" [$inst getName] $old [$master getName] $endpoint $slack]
    }
    if {$slack >= $margin} break
  }
  if {$slack < $margin} {
    puts [format "Port hold: %s stays at %.1f ps, no slower flavor left on its path" $endpoint $slack]
  }
}
puts "Port hold: $swaps swaps; FF alone after, worst hold slack [worst min] ps"
report_checks -path_delay min -group_path_count 3 -format end
write_db $results/5_4_hold.odb
