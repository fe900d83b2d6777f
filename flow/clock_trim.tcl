# Port registers' clock arrivals, trimmed by threshold voltage on the routed wires
#
# The architecture holds each port register within 30 ps of its clock's mean register arrival. The
# tree stage balances leaves on estimated wires at SS, and the routed wires and the fast corner move
# them: on r21's ECO database the entry registers stood up to 43.1 ps before the clk_core mean at SS
# and up to 46.3 ps after it at FF, because their long leaf wires weigh more against the faster
# cells. This stage times the ECO's database at SS and FF over its extracted wires, in FULL, and
# moves the leaves whose port registers stand over 20 ps from their clock's mean at either corner: a
# leaf buffer whose port registers are early gets the next slower threshold voltage (SLVT to LVT to
# RVT), and one whose port registers are late the next faster, as long as no port register on the
# leaf then passes 26 ps the other way and no register passes the clock's earliest or latest one, at
# either corner. With both corners loaded, clk_core takes the slow latency up to the mux at FF too,
# which cancels in offsets between two of its registers. A leaf buffer with no flavor left in that
# direction passes the change to the buffer that drives it. A cell of another flavor has the same
# footprint and pins, so the routed wires stay as they are. Each round times the changes, for at
# most eight rounds. A session at FF alone then takes back the swaps that cost hold (below). The
# port hold stage after this one repairs hold at FF and checks setup at SS on the result, and the
# own clock report judges every mode and corner.

set stage_input $::env(FLOW_DIR)/results/5_3_leaves.odb
set spef $::env(FLOW_DIR)/results/5_3_leaves.spef
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : ""}]
set corners [expr {$check eq "hold" ? {FF} : {SS FF}}]
if {$check eq "hold"} {
  set stage_input $::env(FLOW_DIR)/results/5_3_trim.odb
}
source flow/load.tcl
if {![file exists $spef]} {
  error "no extracted parasitics $spef"
}
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
}
set ::clock_tree_built 1
read_sdc constraints/full.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# ps from the clock's mean at which a leaf is moved, and the most that a move may leave on the other
# side
set threshold 20.0
set limit 26.0

# port groups of each clock, as the own clock report takes them (flow/clock_report.tcl)
set port_groups {
  clk_core {db_* rd_* cpl_* ent_* hd_*}
  clk_fab {fab_in_* fab_out_*}
  pclk {apb_*}
}

# a clock pin's arrival at each loaded corner in ps, the midpoint of early and late, as the tree
# stage takes it
proc corner_arrivals {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  set times {}
  foreach corner $::corners {
    if {![dict exists $found $clock $corner]} {
      error "no $clock arrival at $corner at [get_full_name $pin]"
    }
    lappend times [expr {1e12 * [dict get $found $clock $corner]}]
  }
  return $times
}

proc clock_of {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# every register clock pin of a clock by its database instance name
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {[clock_of $pin] ne $clock} continue
    dict set pins [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
  if {![dict size $pins]} {
    error "no register clocked by $clock"
  }
  return $pins
}

# register clock pins that take data from a port of the group or drive one
proc port_register_pins {patterns} {
  set found {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock == 1"] {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {![$pin is_top_level_port]} {
        dict set found [get_full_name $pin] $pin
      }
    }
  }
  return [lmap pin [dict values $found] {
    expr {[string match ICG* [get_property [$pin instance] ref_name]] ? [continue] : $pin}
  }]
}

# the next slower or faster flavor of a buffer's master, or "" at the end or for a cell with none
proc next_master {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> base flavor]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch -exact $order $flavor] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[lindex $order $index]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# the clock buffer that drives a pin's net, or "" when no buffer drives it
proc driving_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  return [expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : ""}]
}

# names of the registers below a buffer, through buffers
proc registers_below {buffer registers} {
  set below {}
  set pending [list [[$buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        lappend below [$inst getName]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $below
}

# Hold at FF alone, in a session of its own (CHECK=hold). A swap moves every register on its leaf,
# and a slower capture clock or a faster launch clock takes hold slack: on r21's first trim a slower
# entry leaf left the scan path into u_dispatcher/ent_data[350]/SI at -3.4 ps at FF, and its data
# path had no slower flavor left for the port hold stage. Each endpoint under the port hold stage's
# 2 ps whose capture clock passes a buffer that this stage made slower, or whose launch clock passes
# one that it made faster, gets that buffer's old master back, the nearest first, until it meets or
# no such buffer is left. The port hold stage then repairs what remains on the data cells.
if {$check eq "hold"} {
  set margin 2.0
  set list_file $results/5_3_trim_swaps.txt
  if {![file exists $list_file]} {
    error "no swap list $list_file"
  }
  set swapped {}
  set channel [open $list_file]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign $line name old_master new_master direction
    dict set swapped $name [list $old_master $direction]
  }
  close $channel
  proc worst_hold {} {
    return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  puts "Clock trim: FF alone, [dict size $swapped] swaps, worst hold slack [worst_hold] ps"
  # the swapped buffers on a register's clock path, nearest first, that moved in the given direction
  # A register's clock pin is CLK; a macro's is found by its net's signal type.
  proc clock_iterm {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} {
      return $iterm
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return $iterm
      }
    }
    return ""
  }
  proc swapped_above {inst direction} {
    set found {}
    set iterm [clock_iterm $inst]
    if {$iterm eq ""} {
      puts "Clock trim: no clock pin found on [$inst getName]; no swap above it is taken back"
      return {}
    }
    set buffer [driving_buffer $iterm]
    while {$buffer ne ""} {
      set name [$buffer getName]
      if {[dict exists $::swapped $name] && [lindex [dict get $::swapped $name] 1] eq $direction} {
        lappend found $buffer
      }
      set buffer [driving_buffer [$buffer findITerm A]]
    }
    return $found
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    if {[[$path pin] is_top_level_port]} continue
    lappend endpoints [get_full_name [$path pin]]
  }
  puts "Clock trim: [llength $endpoints] register endpoints under $margin ps at FF"
  set reverted 0
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    while {[get_property $pin slack_min] < $margin} {
      set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
      set capture [sta::sta_to_db_inst [$pin instance]]
      set start [[[$path path] start_path] pin]
      set candidates [swapped_above $capture slower]
      if {![$start is_top_level_port]} {
        set launch [sta::sta_to_db_inst [$start instance]]
        if {[clock_iterm $launch] ne ""} {
          lappend candidates {*}[swapped_above $launch faster]
        }
      }
      if {![llength $candidates]} break
      set buffer [lindex $candidates 0]
      set name [$buffer getName]
      set old_master [lindex [dict get $swapped $name] 0]
      $buffer swapMaster [[ord::get_db] findMaster $old_master]
      dict unset swapped $name
      incr reverted
      puts [format "Clock trim: %s back to %s for %s, now %.1f ps" $name $old_master $endpoint \
              [get_property $pin slack_min]]
    }
  }
  puts "Clock trim: $reverted swaps taken back; FF alone after, worst hold slack [worst_hold] ps"
  write_db $results/5_3_trim.odb
  exit
}

set swaps 0
set trimmed {}
dict for {clock patterns} $port_groups {
  set registers [register_pins $clock]
  set port_names {}
  foreach pin [port_register_pins $patterns] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {[dict exists $registers $name]} {
      dict set port_names $name 1
    }
  }
  if {![dict size $port_names]} {
    error "no port registers found for $clock"
  }
  for {set round 0} {$round < 8} {incr round} {
    # every register's offsets from the clock's mean register arrival, one for each corner
    # The path iterator below reads arrivals as they stand, so the swaps are timed first.
    sta::worst_slack_cmd max
    set arrivals {}
    set sums [lrepeat [llength $corners] 0.0]
    dict for {name pin} $registers {
      set times [corner_arrivals $pin $clock]
      dict set arrivals $name $times
      set sums [lmap sum $sums time $times {expr {$sum + $time}}]
    }
    set means [lmap sum $sums {expr {$sum / [dict size $registers]}}]
    set offsets {}
    dict for {name times} $arrivals {
      dict set offsets $name [lmap time $times mean $means {expr {$time - $mean}}]
    }
    set earliest {}
    set latest {}
    set summary {}
    for {set corner 0} {$corner < [llength $corners]} {incr corner} {
      set all_sorted [lsort -real [lmap {name values} $offsets {lindex $values $corner}]]
      set port_sorted [lsort -real [lmap name [dict keys $port_names] {lindex [dict get $offsets $name] $corner}]]
      lappend earliest [lindex $all_sorted 0]
      lappend latest [lindex $all_sorted end]
      lappend summary [format "%s registers %.1f to %.1f, ports %.1f to %.1f" [lindex $corners $corner] \
                         [lindex $all_sorted 0] [lindex $all_sorted end] [lindex $port_sorted 0] [lindex $port_sorted end]]
    }
    puts "Clock trim: $clock round $round, ps from the mean: [join $summary {; }]"
    # The buffers to move: each port register's leaf buffer, or the first buffer above it with a
    # flavor left in the direction of the move. The direction follows the corner at which the
    # register stands farthest out.
    set moves {}
    foreach name [dict keys $port_names] {
      set values [dict get $offsets $name]
      set worst [lindex [lsort -real -decreasing [lmap value $values {expr {abs($value)}}]] 0]
      if {$worst <= $threshold} continue
      set offset [lindex $values [lsearch -exact [lmap value $values {expr {abs($value)}}] $worst]]
      set direction [expr {$offset < 0 ? "slower" : "faster"}]
      set buffer [driving_buffer [[$block findInst $name] findITerm CLK]]
      while {$buffer ne "" && [next_master [[$buffer getMaster] getName] $direction] eq ""} {
        set buffer [driving_buffer [$buffer findITerm A]]
      }
      if {$buffer eq "" || [dict exists $moves [$buffer getName]]} continue
      dict set moves [$buffer getName] [list $buffer $direction]
    }
    set changed 0
    dict for {buffer_name move} $moves {
      lassign $move buffer direction
      # A flavor step moves a leaf by about 8 ps at SS (BUFx12f, LVT to RVT, at 25 fF), taken as 10
      # at every corner. No port register below the buffer may pass the limit in the direction of
      # the move, and no register below it may pass the clock's earliest or latest register, at any
      # corner, so that skew does not grow.
      set ok 1
      foreach name [registers_below $buffer $registers] {
        foreach value [dict get $offsets $name] first $earliest last $latest corner $corners {
          set moved [expr {$value + ($direction eq "slower" ? 10.0 : -10.0)}]
          if {[dict exists $port_names $name]
              && (($direction eq "slower" && $moved > $limit) || ($direction eq "faster" && $moved < -$limit))} {
            set ok 0
            puts "Clock trim: $buffer_name is not moved $direction: port register $name would stand at [format %.1f $moved] ps at $corner"
            break
          }
          if {$moved > $last || $moved < $first} {
            set ok 0
            puts "Clock trim: $buffer_name is not moved $direction: register $name would stand at [format %.1f $moved] ps at $corner, past the clock's range"
            break
          }
        }
        if {!$ok} break
      }
      if {!$ok} continue
      set master [next_master [[$buffer getMaster] getName] $direction]
      puts "Clock trim: $buffer_name [[$buffer getMaster] getName] to [$master getName] ($direction)"
      if {![dict exists $trimmed $buffer_name]} {
        dict set trimmed $buffer_name [list [[$buffer getMaster] getName] $direction]
      }
      $buffer swapMaster $master
      incr changed
      incr swaps
    }
    if {!$changed} break
  }
}
puts "Clock trim: $swaps clock buffer swaps"
report_clock_skew
# each swapped buffer with its master before this stage, its master now and the direction
set channel [open $results/5_3_trim_swaps.txt w]
dict for {name entry} $trimmed {
  lassign $entry old_master direction
  puts $channel [list $name $old_master [[[$block findInst $name] getMaster] getName] $direction]
}
close $channel
write_db $results/5_3_trim.odb
