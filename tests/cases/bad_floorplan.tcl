# Deliberate floorplan faults

# turn the first ring macro so that its pins face the north edge
set ring [lindex [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $ring]
$inst setPlacementStatus PLACED
$inst setOrient R90
$inst setPlacementStatus FIRM

# move a fabric input to the north edge on M5
place_pin -pin_name {fab_in_data[0]} -layer M5 -location [list 20.0 [um [[$block getDieArea] yMax]]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# cut scan chain 11 at a leg A counter flip-flop
foreach inst [$block getInsts] {
  if {[string match {u_clock_reset/leg_a_count*} [$inst getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# run an M6 VDD strap into the west fabric pin zone, across the corridor's centre
set core [$block getCoreArea]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
set wire [lindex [[$block findNet VDD] getSWires] 0]
set units [$block getDefUnits]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M6] [$core xMin] $centre \
  [expr {[$core xMin] + round(10.0 * $units)}] [expr {$centre + round(0.288 * $units)}] STRIPE
