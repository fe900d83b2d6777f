# Scan chains and netlist for simulation

set stage_db $::env(STAGE_DB)
if {![file readable $stage_db]} {
  error "cannot read $stage_db"
}
read_db $stage_db
set block [ord::get_db_block]
puts "Chains: read $stage_db"

# The scan path may pass through buffers and inverters that placement or repair inserted, and it
# leaves through the scan output gate.
proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}
proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

# The scan output gate, which the scan stage names, passes the chain on its A input while scan_en is
# high. Its B input comes from the buffered scan_en tree.
proc is_scan_gate {inst pin} {
  expr {[string match AND2* [[$inst getMaster] getName]] && [string match scan_out_gate_* [$inst getName]] && $pin eq "A"}
}

# Return the scan inputs and scan outputs that a net reaches through buffers and inverters, each as
# {flop NAME INVERTED CELLS} or {port NAME INVERTED CELLS}, where CELLS counts the cells passed.
proc scan_sinks {net} {
  set found {}
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted cells
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName] $inverted $cells]
      } elseif {[is_buffer $master] || [is_inverter $master] || [is_scan_gate $inst $pin]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ [is_inverter $master]}] [expr {$cells + 1}]]
          }
        }
      }
    }
  }
  return $found
}

# count the scan flip-flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Chains: $scan_flops scan flip-flops"

# trace each chain from scan_in to scan_out
set index 0
set traced 0
set chains {}
set rows {}
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$index\] is not connected"
  }
  set members {}
  set seen {}
  set inverted 0
  set buffers 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      set from [expr {[llength $members] ? [lindex $members end] : "scan_in\[$index\]"}]
      error "chain $index reaches [llength $sinks] scan inputs or outputs after $from: $sinks"
    }
    lassign [lindex $sinks 0] kind name through cells
    set inverted [expr {$inverted ^ $through}]
    incr buffers $cells
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$index\]"} {
        error "chain $index ends at $name"
      }
      break
    }
    if {[dict exists $seen $name]} {
      error "chain $index passes $name twice"
    }
    dict set seen $name 1
    lappend members $name
    # SDFH has only QN, so every stage inverts.
    set inverted [expr {!$inverted}]
    set net [[[$block findInst $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "QN of $name in chain $index is not connected"
    }
  }
  dict set chains $index $members
  lappend rows [list $index [llength $members] $inverted [lindex $members 0] [lindex $members end]]
  puts [format "Chains: chain %2d, %5d flip-flops, %4d buffers and inverters, %s" $index \
    [llength $members] $buffers [expr {$inverted ? "inverting" : "non-inverting"}]]
  incr traced [llength $members]
  incr index
}
if {$index == 0} {
  error "no scan_in ports"
}
if {$traced != $scan_flops} {
  error "[expr {$scan_flops - $traced}] scan flip-flops are on no chain"
}

# write the chain table for the testbench
set chain_file $::env(CHAINS)
set output [open $chain_file w]
puts $output "# chain length inverted first last"
foreach row $rows {
  puts $output [join $row " "]
}
close $output
puts "Chains: wrote $chain_file"

# Apply a deliberate fault from tests/cases when one is named, after the table is written, so that
# the simulation must find it.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Chains: applying [file tail $::env(CASE)]"
  source $::env(CASE)
}

# Drop cells without signal pins (taps, fillers, decaps) from this session's copy of the design,
# because they have no simulation model.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  if {![llength $signals]} {
    dict incr physical [$master getName]
    odb::dbInst_destroy $inst
  }
}
set netlist $::env(NETLIST)
write_verilog $netlist
puts "Chains: wrote $netlist"
dict for {name count} $physical {
  puts "Chains: left out $count $name"
}
