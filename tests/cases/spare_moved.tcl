# expect: FAIL: spare_.* at .*, was
# Move one spare NAND2 by two sites and keep its status, as a stage that re-creates it would.
set moved [lindex [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_*_NAND2xp5_0 [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set inst [$block findInst $moved]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 108}] $y
$inst setPlacementStatus FIRM
puts "bad case: moved $moved"
