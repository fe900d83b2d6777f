# Libraries and design for every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64}
set results $::env(FLOW_DIR)/results
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

# The kit's Liberty has known harmless warnings.
source $platform/liberty_suppressions.tcl

# Read the cells' slow corner before the macros, so that the session's units are ps and fF. From the
# clock tree on, stages also load the fast corner for hold; the macros have one typical view for both.
if {![info exists corners]} {
  set corners {SS}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # The fast RVT SIMPLE library comes in two releases: take the older one, which the platform names.
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
  }
}

# design, from the netlist at the floorplan and from the last database after it
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  read_verilog $stage_input
  link_design sqf
}

# Stages repair in FULL unless a mode is named.
if {![info exists mode]} {
  set mode full
}
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl

# Signals route on M2 to M7, clocks on M4 to M7, once the floorplan has made the tracks.
if {[file extension $stage_input] eq ".odb"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# cells kept out of repair
# The platform keeps its small and fractional drives out to ease congestion. RVT logic stays out so
# that repair works in LVT and SLVT. Registers and clock gates keep the masters that synthesis and
# scan gave them: resizing one before the clock tree exists changes a load of the unbuffered clk_core
# net, whose 9,500-pin delay the timer then computes afresh, and that made repair fifteen times slower.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*}
foreach family {A B C F H INV M N O X} {
  set_dont_use ${family}*_ASAP7_75t_R
}
