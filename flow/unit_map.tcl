# Cell and macro outlines of a database by unit, for flow/unit_map.py
#
# Writes the die box, then one line for each instance but taps, fillers and decaps: the first level
# of its name ("other" for cells at the top level, which are clock tree, port, hold and repair
# buffers, "spare" for spare cells), whether it is a macro, and its box in um.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(OUTLINES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  # The unit is the name up to its first hierarchy divider; a divider escaped as "\/" belongs to a
  # top-level name, as in the clock tree's buffers of a routed database.
  if {![regexp {^((?:[^/\\]|\\.)+)/} $name -> unit]} {
    set unit other
  }
  if {[string match spare_* $name]} {
    set unit spare
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  puts $out [format "%s %d %.3f %.3f %.3f %.3f" $unit [$master isBlock] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
exit
