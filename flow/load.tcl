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

# group of the register that drives an output port buffer, through up to four buffers or inverters
proc port_buffer_group {inst net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      return "NULL"
    }
  }
  for {set level 0} {$level < 5} {incr level} {
    set driver "NULL"
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[$driver getGroup] ne "NULL"} {
      return [$driver getGroup]
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set inst $driver
  }
  return "NULL"
}

# Buffers and inverters that drive only cells of one fence group join that group, so that the
# legalizer keeps them inside the fence beside their loads. The tree builder and the repairs create
# cells in no group, and an exclusive fence keeps those out: in r6's hold stage, stage A's leaf
# buffer stood outside its fence with 106.6 ps of delay, and hold repair left the fabric inputs
# 9.5 ps short at FF. An output port buffer joins the group of the register that drives it, through
# the inverter that follows each scan register's QN. Left outside, 522 of stage B's 552 port buffers
# stood west of its fence in run r8b, so each fab_out net crossed the fence twice, and the fence
# held a third of global routing's overflow. Only a buffer within 15 um of the fence joins, because
# the repeaters of the long stage A to stage B nets also drive only fenced cells, and r7's first
# tree stage pulled 1,678 buffers into the fences, some across the die (217 um). A group takes
# buffers until its cells fill 80 % of its region. Only the instances named in the argument are
# candidates, or every instance when it is empty.
proc join_fence_groups {{candidates {}}} {
  set block [ord::get_db_block]
  if {[llength $candidates] == 0} {
    set candidates [$block getInsts]
  }
  set reach [expr {15 * [$block getDbUnitsPerMicron]}]
  set room [dict create]
  set boxes [dict create]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      dict lappend boxes [$group getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area - double([$master getWidth]) * [$master getHeight] / 0.8}]
    }
    dict set room [$group getName] [expr {0.8 * $area}]
  }
  if {[dict size $room] == 0} {
    puts "Fences: none in the design"
    return
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $candidates {
      if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} continue
      set group ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set group "NULL"
          break
        }

        # An output port buffer joins the group of the cell that drives it.
        if {[llength [$net getBTerms]] > 0} {
          set group [port_buffer_group $inst $net]
          break
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set load_group [[$load getInst] getGroup]
          if {$load_group eq "NULL" || ($group ne "" && $load_group ne $group)} {
            set group "NULL"
            break
          }
          set group $load_group
        }
      }
      if {$group in {"" "NULL"}} continue
      set name [$group getName]
      if {![dict exists $room $name]} continue
      set location [$inst getLocation]
      set x [lindex $location 0]
      set y [lindex $location 1]
      set near 0
      foreach box [dict get $boxes $name] {
        lassign $box x_low y_low x_high y_high
        set dx [expr {max(0, $x_low - $x, $x - $x_high)}]
        set dy [expr {max(0, $y_low - $y, $y - $y_high)}]
        if {$dx + $dy <= $reach} {
          set near 1
        }
      }
      if {!$near} continue
      set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
      if {$cell_area > [dict get $room $name]} continue
      dict set room $name [expr {[dict get $room $name] - $cell_area}]
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
  puts "Fences: $joined buffers near a fence joined their loads' groups"
}
