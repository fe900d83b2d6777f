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
if {$view eq "netlist"} {
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![llength [get_lib_cells -quiet [$master getName]]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $output/sqf.v
  write_verilog -include_pwr_gnd $output/sqf_power.v
  write_abstract_lef -bloat_occupied_layers $output/sqf.lef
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
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output/sqf.spef
}

if {$view in {sdc model}} {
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
if {$view eq "model"} {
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

  # stop on a mux output that the leg clock no longer reaches
  set mux_output [get_pins u_clock_reset/u_clock_or/u_or/Y]
  set arrival [get_property $mux_output arrival_max_rise]
  if {[lmap clock [get_property $mux_output clocks] {get_name $clock}] ne $leg_clock
      || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "the mux output does not carry $leg_clock alone in the $mode model"
  }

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
