# Hand-off views of the routed block

set view $::env(VIEW)
set stage_input $::env(HANDOFF_DB)
set output $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64}
if {![file exists $stage_input]} {
  error "missing input $stage_input"
}
file mkdir $output/model

# Views are written one corner a session. With two corners loaded, a model of the fast corner
# takes the slow corner's clock-to-output.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

# cell libraries of the corner, then the macros' only (typical) view
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_${release}.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_db $stage_input
source $platform/setRC.tcl
set block [ord::get_db_block]

# netlists and abstract
# Cells without signal pins (taps, fillers, decaps) stay out of the functional netlist, because they
# have no timing or simulation model. The power netlist keeps them.
if {$view eq "netlist"} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
      }]
      if {![llength $signals] || ![llength [get_lib_cells -quiet [$master getName]]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $output/sqf.v
  write_verilog -include_pwr_gnd $output/sqf_power.v
  write_abstract_lef -bloat_occupied_layers $output/sqf.lef

  # The writer obstructs every occupied layer whole, which buries the M9 supply pins. Obstruct only
  # the M8 straps instead and leave M9 to the pins, so that the chip's grid can reach them.
  set source [open $output/sqf.lef]
  set text [read $source]
  close $source
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straps {}
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [format "     RECT  %g %g %g %g ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $dbu}
          }]]
        }
      }
    }
  }
  set replaced [regsub {    LAYER M8 ;\n\s+RECT [^\n]*\n    LAYER M9 ;\n\s+RECT [^\n]*\n} $text \
    "    LAYER M8 ;\n[join $straps \n]\n" text]
  if {$replaced != 1 || ![llength $straps]} {
    error "the abstract's M8 and M9 obstructions are not in the expected form"
  }
  set target [open $output/sqf.lef w]
  puts -nonewline $target $text
  close $target
  puts "Handoff: wrote sqf.v, sqf_power.v and sqf.lef with [llength $straps] M8 strap obstructions"
}

# scan chains in their routed order
if {$view eq "netlist"} {
  read_sdc constraints/full.sdc

  # Follow a net through buffers, inverters and the scan output gate to the next scan input or
  # scan_out port, as {kind name inverted}.
  proc scan_next {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry net inverted
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set through [expr {[regexp {^(BUF|HB|INV|CKINV)} $master]
                           || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")}]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop [$inst getName] $inverted]
        } elseif {$through} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
            }
          }
        }
      }
    }
    return $found
  }

  set chain_text {}
  set index 0
  set scan_flops 0
  while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$scan_in getNet]
    set members {}
    set inverted 0
    while {1} {
      set sinks [scan_next $net]
      if {[llength $sinks] != 1} {
        error "chain $index branches or ends after [llength $members] flip-flops: $sinks"
      }
      lassign [lindex $sinks 0] kind name through
      set inverted [expr {$inverted ^ $through}]
      if {$kind eq "port"} {
        break
      }
      lappend members $name
      if {[llength $members] > 20000} {
        error "chain $index does not end"
      }
      set inverted [expr {!$inverted}]
      set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {$name ne "scan_out\[$index\]"} {
      error "chain $index ends at $name"
    }
    set clocks [lsort -unique [lmap clock [get_property [get_pins [lindex $members 0]/CLK] clocks] {get_name $clock}]]
    lappend chain_text "  # [llength $members] flip-flops on [join $clocks {, }] in FULL,\
      [expr {$inverted ? "scan_out inverts scan_in" : "scan_out follows scan_in"}]"
    lappend chain_text "  - chain_$index"
    lappend chain_text "    + START PIN scan_in\[$index\]"
    lappend chain_text "    + ORDERED"
    foreach member $members {
      lappend chain_text "      $member ( IN SI ) ( OUT QN )"
    }
    lappend chain_text "    + STOP PIN scan_out\[$index\] ;"
    puts "Handoff: chain $index, [llength $members] flip-flops, clock [join $clocks {, }]"
    incr scan_flops [llength $members]
    incr index
  }
  set all_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
  if {$index == 0 || $scan_flops != $all_flops} {
    error "$index chains hold $scan_flops of $all_flops scan flip-flops"
  }
  set scan_def [open $output/sqf_scan.def w]
  puts $scan_def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN sqf ;\n"
  puts $scan_def "SCANCHAINS $index ;"
  puts $scan_def [join $chain_text \n]
  puts $scan_def "END SCANCHAINS\n\nEND DESIGN"
  close $scan_def
  puts "Handoff: wrote sqf_scan.def, $index chains, $scan_flops flip-flops"
}

# parasitics from the detailed routing
if {$view eq "spef"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    error "[file tail $stage_input] has no detailed routing to extract"
  }
  source flow/extract.tcl
  extract_routed $output/sqf.spef
}

if {$view in {sdc model ports}} {
  set mode $::env(MODE)

  # The extracted SPEF stands for every corner, because ASAP7 has one set of extraction rules.
  # Placement or global-route estimates are taken only when they are asked for by name.
  set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]
  switch $parasitics {
    spef {
      if {![file exists $output/sqf.spef]} {
        error "missing input $output/sqf.spef"
      }
      read_spef $output/sqf.spef
    }
    global {
      if {![grt::have_routes]} {
        error "[file tail $stage_input] has no global routing"
      }
      estimate_parasitics -global_routing
    }
    placement {
      estimate_parasitics -placement
    }
    default {
      error "PARASITICS must be spef, global or placement, not $parasitics"
    }
  }
  puts "Handoff: $view of mode $mode at corner $corner, parasitics $parasitics"
}

# constraints as held after the clock tree
# With the tree built, the port budgets take a reference pin at the register nearest the mean
# clock arrival, so the written SDC holds the budgets of this layout.
if {$view eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $output/sqf_$mode.sdc

  # Put the reason above every exception of the written constraints. An exception that no reason
  # matches stops the view, so that a new one in constraints/ must bring its reason here.
  set functional_reasons {
    {^set_case_analysis 0 }
    "Functional mode: scan shift and the clock mux's test bypass are off."
    {^set_false_path -from .*scan_in}
    "With scan_en low no register takes its scan input, so the scan inputs have no functional path. The scan outputs are gated by scan_en and stay low."
    {^set_max_delay -ignore_clock_latency -from \[get_clocks}
    "Clock domain crossing. Each enters a two-flop synchronizer or a register qualified by one, except the clock mux leg B's hold on leg A's clock gate, which is high only while leg A's enable is low. Its wire delay is bounded to one period of the faster clock, clock latency aside."
    {^set_false_path -hold -from \[get_clocks}
    "Clock domain crossing, as above. The clocks are asynchronous, so no hold check applies."
    {^set_max_delay -ignore_clock_latency -from .*pm_low_req}
    "pm_low_req and the resets are asynchronous and enter synchronizers and, through the clock mux's power-up hold, the enable of leg A's clock gate, which they change only at power-up or while leg A's enable is low. Their wire delay is bounded to the fastest period in the block."
    {^set_max_delay -ignore_clock_latency -to .*pm_low_ack}
    "The power manager synchronizes pm_low_ack, so its wire delay is bounded to the fastest period in the block."
    {^set_false_path -hold -(from|to) .*pm_low_}
    "Asynchronous power-management and reset ports have no hold check."
  }
  set shift_reasons {
    {^set_case_analysis 1 }
    "The tester holds the clock bypass (test_mode) and scan_en high for the whole shift."
    {^set_false_path -from }
    "scan_en selects every register's scan input, so no register takes a functional input during shift."
    {^set_false_path -to }
    "The functional outputs carry shift data that the outside does not read."
    {^set_max_delay -ignore_clock_latency -from \[get_clocks}
    "Functional clock domain crossing, left in the netlist during shift. It enters a synchronizer, a qualified register whose scan input is selected, or leg A's clock gate, which test_mode holds open, so its wire delay is bounded to a shift period."
    {^set_false_path -hold -from \[get_clocks}
    "Functional clock domain crossing, as above. Its hold check is cut."
    {^set_max_delay -ignore_clock_latency -(from|to) .*pm_low_}
    "pm_low_req and the resets enter synchronizers and, through the clock mux's power-up hold, the enable of leg A's clock gate, and the power manager synchronizes pm_low_ack, so their wire delay is bounded to a shift period."
    {^set_false_path -hold -(from|to) .*pm_low_}
    "Asynchronous power-management and reset ports have no hold check."
  }
  set reasons [expr {$mode eq "shift" ? $shift_reasons : $functional_reasons}]
  set source [open $output/sqf_$mode.sdc]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set annotated [list "# sqf, [string toupper $mode] mode, written by flow/handoff.tcl from constraints/$mode.sdc" \
    "# on [file tail $stage_input]. Port delays name a reference pin (OpenSTA) at the register nearest" \
    "# the mean clock arrival of this layout." "#"]
  set command {}
  set exceptions 0
  foreach line $lines {
    lappend command $line
    if {[string index $line end] eq "\\"} continue
    set text [regsub -all {\\\s+} [join $command " "] " "]
    if {[regexp {^set_(false_path|max_delay|min_delay|multicycle_path|case_analysis|disable_timing|clock_groups)} $text]} {
      set reason ""
      foreach {pattern because} $reasons {
        if {[regexp $pattern $text]} {
          set reason $because
          break
        }
      }
      if {$reason eq ""} {
        error "no reason for the $mode exception: $text"
      }
      set comment "#"
      foreach word $reason {
        if {[string length "$comment $word"] > 100} {
          lappend annotated $comment
          set comment "#"
        }
        append comment " $word"
      }
      lappend annotated $comment
      incr exceptions
    }
    lappend annotated {*}$command
    set command {}
  }
  set target [open $output/sqf_$mode.sdc w]
  puts $target [join $annotated \n]
  close $target
  puts "Handoff: sqf_$mode.sdc, $exceptions exceptions, each with its reason"

  # Drop the outside driver for the timing models, which would otherwise count the clock port's
  # driving cell into every arc. The port delays go too: the model writer sets them aside anyway, and
  # OpenSTA crashes once a clock that a delay with a reference pin names is removed.
  set source [open $output/sqf_$mode.sdc]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  set removed {}
  foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line -> command]} {
      dict incr removed $command
    } else {
      lappend kept $line
    }
  }
  if {![dict exists $removed set_driving_cell]} {
    error "no set_driving_cell in the written SDC of $mode: check the model SDC by hand"
  }
  set target [open $output/model/sqf_$mode.sdc w]
  puts $target [join $kept \n]
  close $target
  puts "Handoff: model SDC of $mode without [join [lmap {command count} $removed {list $count $command}] {, }]"
}

# timing model of one mode and corner
if {$view in {model ports}} {
  set model_sdc $output/model/sqf_$mode.sdc
  if {![file exists $model_sdc]} {
    error "missing input $model_sdc"
  }
  read_sdc $model_sdc

  # The model writer makes arcs only against clocks defined on ports, and clk_core and the forwarded
  # clocks are generated inside. Remove them, so that the leg's port clock is timed through the mux
  # and the tree, and cut the leg that the mode turns off at its gate.
  delete_generated_clock [get_clocks {clk_core_north clk_core_south}]
  delete_generated_clock [get_clocks clk_core]
  set leg_clock [dict get {full clk_a low clk_b shift clk_a} $mode]
  set off_gate [dict get {full u_gate_b low u_gate_a shift u_gate_b} $mode]
  set gate [get_cells -quiet u_clock_reset/$off_gate/u_icg]
  if {![llength $gate]} {
    error "no clock gate u_clock_reset/$off_gate/u_icg"
  }
  set_disable_timing -from CLK -to GCLK $gate

  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. The SHIFT
  # model therefore holds scan_en at the flip-flops' own SE pins and leaves the gates' test enables
  # free, and it lifts the case on test_mode, which adds only the pm_low_ack register's input.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set scan_enables [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
    if {![llength $scan_enables]} {
      error "no scan flip-flop SE pins found"
    }
    set_case_analysis 1 $scan_enables
    puts "Handoff: scan_en held at [llength $scan_enables] flip-flop SE pins"
  }
  set_propagated_clock [all_clocks]

  # Time the design before reading pin properties, which crash on a graph not yet built. Then stop on
  # a mux output that the leg clock no longer reaches.
  report_worst_slack -max
  report_worst_slack -min
  set mux_output [get_pins u_clock_reset/u_clock_or/u_or/Y]
  set arrival [get_property $mux_output arrival_max_rise]
  if {[lmap clock [get_property $mux_output clocks] {get_name $clock}] ne $leg_clock
      || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "the mux output does not carry $leg_clock alone in the $mode model"
  }

}

if {$view eq "model"} {
  set model $output/sqf_${mode}_$corner.lib
  write_timing_model -library_name sqf_${mode}_$corner -cell_name sqf $model

  # Check one input and one output of the core for arcs against the leg clock.
  set probe [open $model]
  set text [read $probe]
  close $probe
  set probes [dict get {full {db_valid rd_valid} low {db_valid rd_valid} shift {scan_in[0] scan_out[0]}} $mode]
  foreach name $probes kind {setup_rising rising_edge} {
    set start [string first "pin(\"$name\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    if {$start < 0 || ![regexp "related_pin : \"$leg_clock\";\\s+timing_type : $kind;" $body]} {
      error "the $mode model has no $kind arc of $name against $leg_clock"
    }
  }
  puts "Handoff: wrote $model, with arcs of [join $probes { and }] against $leg_clock"
}

# Port timing of the block and of its model, under the same clocks, zero port delays, ideal input
# edges and the SDC's 5 fF load. The block's figures come from this session, the model's from an
# OpenSTA session that reads the model and a wrapper netlist, because both define a cell sqf. Both
# propagate their clocks: with an ideal clock, OpenSTA takes the model's own clock tree delay out of
# its arcs.
set port_probes {
  clk_a db_valid in  clk_a db_qid[0] in  clk_a db_ready out  clk_a rd_ready in  clk_a rd_valid out
  clk_a rd_addr[20] out  clk_a cpl_valid in  clk_a cpl_data[100] in  clk_a ent_ready in
  clk_a ent_valid out  clk_a ent_data[310] out  clk_a hd_valid out  clk_a hd_head[3] out
  pclk apb_psel in  pclk apb_pwdata[5] in  pclk apb_prdata[5] out  pclk apb_pready out
  clk_fab fab_in_data[0] in  clk_fab fab_in_ctl[39] in  clk_fab fab_out_data[0] out
  clk_fab fab_out_ctl[39] out  clk_a clk_core_north out  clk_a clk_core_south out
}

# Constrain the probes and return {port {setup hold}} in ps.
proc port_slacks {probes} {
  foreach {clock port direction} $probes {
    if {$direction eq "in"} {
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
    } else {
      set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
    }
  }
  set slacks {}
  foreach {clock port direction} $probes {
    set endpoint [expr {$direction eq "in" ? "-from" : "-to"}]
    set figures {}
    set arrival n/a
    foreach delay {max min} {
      set paths [find_timing_paths $endpoint [get_ports $port] -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        lappend figures n/a
        continue
      }
      lappend figures [format %.1f [get_property [lindex $paths 0] slack]]
      if {$direction eq "out" && $delay eq "max"} {
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
      }
    }
    if {$direction eq "out"} {
      lappend figures [expr {$arrival eq "n/a" ? $arrival : [format %.1f $arrival]}]
    } else {
      lappend figures {}
    }
    dict set slacks $port $figures
  }
  return $slacks
}

if {$view eq "ports"} {
  set block_slacks [port_slacks $port_probes]

  # clock arrival at the register that the written SDC takes as the clk_core mean
  set source [open $output/sqf_$mode.sdc]
  set text [read $source]
  close $source
  if {![regexp {reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{db_valid\}\]} $text -> reference]} {
    error "no reference pin for db_valid in sqf_$mode.sdc"
  }
  set register_arrival [format %.1f [get_property [get_pins $reference] arrival_max_rise]]
  puts "Handoff: $reference, clock arrival $register_arrival ps"

  # rising edge at the forwarded clock pins
  set forwarded {}
  foreach port {clk_core_north clk_core_south} {
    set path [lindex [find_timing_paths -rise_to [get_ports $port] -path_delay max] 0]
    lappend forwarded "$port [format %.1f [get_property [lindex [get_property $path points] end] arrival]] ps"
  }
  puts "Handoff: forwarded clocks rise at [join $forwarded {, }]"

  # wrapper netlist with the block's ports, for the model's session
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set range [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : [list $bit $bit]}]
      dict set buses $base [list $direction [list [expr {max($bit, [lindex $range 0])}] [expr {min($bit, [lindex $range 1])}]]]
    } else {
      dict set buses $name [list $direction {}]
    }
  }
  set declarations {}
  set connections {}
  dict for {name entry} $buses {
    lassign $entry direction range
    set width [expr {[llength $range] ? "\[[lindex $range 0]:[lindex $range 1]\] " : ""}]
    lappend declarations "  [expr {$direction eq "input" ? "input" : "output"}] $width$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [open $output/model/sqf_wrapper.v w]
  puts $wrapper "module sqf_wrapper ([join [dict keys $buses] {, }]);\n[join $declarations \n]"
  puts $wrapper "  sqf u_sqf (\n[join $connections ,\n]\n  );\nendmodule"
  close $wrapper

  # the block's figures, then a script for the model's session (OpenSTA), which writes the table
  set figures [open $output/model/ports_block_${mode}_$corner.txt w]
  puts $figures $block_slacks
  close $figures
  set clock_lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clock_lines "create_clock -name $name -period [get_property $clock period] \[get_ports $name\]"
  }
  set table $output/ports_${mode}_$corner.txt
  set script [open $output/model/ports_${mode}_$corner.tcl w]
  puts $script "# Port timing of the model beside the block's, written by flow/handoff.tcl

proc port_slacks {probes} {[info body port_slacks]}

read_liberty $output/sqf_${mode}_$corner.lib
read_verilog $output/model/sqf_wrapper.v
link_design sqf_wrapper
[join $clock_lines \n]
set_clock_uncertainty -setup [dict get {full 33 low 67 shift 67} $mode] \[all_clocks\]
set_clock_uncertainty -setup 30 \[get_clocks clk_fab\]
set_clock_uncertainty -hold 8 \[all_clocks\]
set_load 5 \[all_outputs\]
set_propagated_clock \[all_clocks\]
set model_slacks \[port_slacks {$port_probes}\]
set block_slacks {$block_slacks}

set table \[open $table w\]
puts \$table {# [string toupper $mode] at [string toupper $corner], [file tail $stage_input], parasitics $parasitics, slack in ps with zero port delays}
puts \$table {# clk_core mean register ($reference): clock arrival $register_arrival ps from $leg_clock}
puts \$table {# forwarded clocks, rising edge: [join $forwarded {, }]}
puts \$table \[format {%-18s %-8s %-4s %10s %10s %10s %10s %10s %10s} port clock dir {setup blk} {setup lib} {hold blk} {hold lib} {out blk} {out lib}\]
foreach {clock port direction} {$port_probes} {
  lassign \[dict get \$block_slacks \$port\] block_setup block_hold block_out
  lassign \[dict get \$model_slacks \$port\] model_setup model_hold model_out
  puts \$table \[format {%-18s %-8s %-4s %10s %10s %10s %10s %10s %10s} \$port \$clock \$direction \$block_setup \$model_setup \$block_hold \$model_hold \$block_out \$model_out\]
}
close \$table
puts {Handoff: wrote $table}"
  close $script
  puts "Handoff: block figures and model script for ports_${mode}_$corner.txt"
}
