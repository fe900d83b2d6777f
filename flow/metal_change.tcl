# Metal-only change

set stage_input $::env(CHANGE_START)
set patch_file $::env(CHANGE_PATCH)
source flow/load.tcl
source flow/metal_route.tcl
set block [ord::get_db_block]
file mkdir $results
puts "Change: [file tail $patch_file] on $stage_input"

# record the start
set pins_before [pin_signatures]
set wires_before [wire_signatures]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
}

# instance and pin of INST/PIN, where INST may be a name given by a use line
proc find_pin {text} {
  global block aliases
  set slash [string last / $text]
  if {$slash < 1} {
    error "no instance in pin $text"
  }
  set name [string range $text 0 [expr {$slash - 1}]]
  if {[dict exists $aliases $name]} {
    set name [dict get $aliases $name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $text"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$text is a supply pin"
  }
  return $iterm
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$name is a supply net"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# A dont_touch instance or net refuses new connections, so the flag is lifted for each edit and put
# back after it. Logic spares carry it from the base layers.
proc with_touch {objects script} {
  set flagged {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend flagged $object
    }
  }
  uplevel 1 $script
  foreach object $flagged {
    $object setDoNotTouch 1
  }
}

# Edit the netlist. Global routing follows the edits, so that it routes the changed nets only.
global_route -start_incremental
set aliases [dict create]
set channel [open $patch_file]
set line_number 0
set edits 0
while {[gets $channel line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} continue
  if {[catch {
    switch -glob -- [join [lmap word $words {expr {$word in {use as create net connect to cut at join into} ? $word : "_"}}]] {
      "use _ as _" {
        lassign $words - name - alias
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_\d+_\d+_([A-Za-z0-9]+)_\d+$} $name -> kind]} {
          error "no spare $name"
        }
        if {![string match ${kind}_* [[$inst getMaster] getName]]} {
          error "$name is a [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ne "FIRM"} {
          error "$name is not fixed"
        }
        if {![[$inst getMaster] isSequential]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              error "$name is in use: its output drives [[$iterm getNet] getName]"
            }
          }
        }
        dict set aliases $alias $name
      }
      "create net _" {
        set name [lindex $words 2]
        if {[$block findNet $name] ne "NULL"} {
          error "net $name exists"
        }
        odb::dbNet_create $block $name
      }
      "connect _ to _" {
        set iterm [find_pin [lindex $words 1]]
        set net [find_net [lindex $words 3]]
        if {[$iterm getNet] ne "NULL"} {
          error "[lindex $words 1] is on [[$iterm getNet] getName]; cut it first"
        }
        if {[$iterm isOutputSignal] && [net_driver $net] ne ""} {
          error "[lindex $words 3] is already driven by [net_driver $net]"
        }
        with_touch [list [$iterm getInst] $net] {
          $iterm connect $net
        }
      }
      "cut _ at _" {
        set net [find_net [lindex $words 1]]
        set iterm [find_pin [lindex $words 3]]
        if {[$iterm getNet] ne $net} {
          error "[lindex $words 3] is not on [lindex $words 1]"
        }
        with_touch [list [$iterm getInst] $net] {
          $iterm disconnect
        }
      }
      "join _ into _" {
        set from [find_net [lindex $words 1]]
        set into [find_net [lindex $words 3]]
        if {[net_driver $from] ne "" && [net_driver $into] ne ""} {
          error "both nets are driven ([net_driver $from], [net_driver $into])"
        }
        if {[llength [$from getBTerms]]} {
          error "[lindex $words 1] reaches a port"
        }
        foreach iterm [$from getITerms] {
          with_touch [list [$iterm getInst] $from $into] {
            $iterm disconnect
            $iterm connect $into
          }
        }
        odb::dbNet_destroy $from
      }
      default {
        error "unknown line"
      }
    }
  } message]} {
    close $channel
    error "$patch_file:$line_number: $message: $line"
  }
  incr edits
}
close $channel
puts "Change: $edits edits read"

# A test case may damage the result here.
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Change: applying [file tail $::env(CASE)]"
  source $::env(CASE)
}

# route the touched nets
set pins_after [pin_signatures]
set touched [touched_nets $pins_before $pins_after]
puts "Change: [llength $touched] nets touched: [join [lsort $touched] {, }]"
set violations [route_touched $touched $reports/7_change_drc.rpt]
check_antennas -report_file $reports/7_change_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets after the change"
}
if {$violations > 0} {
  error "the change's route left $violations violations ($reports/7_change_drc.rpt)"
}

# Every wire outside the touched nets must be the start's, shape by shape.
set wires_after [wire_signatures]
set lost {}
set kept 0
dict for {name shapes} $wires_before {
  if {$name in $touched || [$block findNet $name] eq "NULL"} continue
  if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shapes} {
    lappend lost $name
  } else {
    incr kept
  }
}
if {[llength $lost]} {
  error "wires changed outside the touched nets: [lrange $lost 0 9]"
}
puts "Change: $kept other wires kept as they were, supply straps included"

# placement against the start
set moved 0
set fill_before 0
set fill_after 0
dict for {name place} $places_before {
  if {[regexp {^(FILLER|DECAP)} [lindex $place 0]]} {
    incr fill_before
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                             [$inst getPlacementStatus]] ne $place} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill_after
  }
}
puts "Change: $moved cells moved, resized or removed,\
      [expr {[llength [$block getInsts]] - [dict size $places_before]}] cells added;\
      fill cells $fill_before before and $fill_after after"

write_db $results/7_change.odb
puts "Change: wrote $results/7_change.odb"
