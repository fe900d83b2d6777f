# Deliberate supply fault in a metal-only change or the leaves stage

# remove the first box of the first VDD special wire
set strap [lindex [[lindex [[$block findNet VDD] getSWires] 0] getWires] 0]
puts "Case: VDD box [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] removed"
odb::dbSBox_destroy $strap
