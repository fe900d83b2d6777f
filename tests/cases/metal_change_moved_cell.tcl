# Deliberate base-layer fault in a metal-only change

# swap the first logic cell that abuts a one-site filler on its right with that filler
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLERxp5_* [[$inst getMaster] getName]]} {
    dict set fillers [$inst getLocation] $inst
  }
}
set moved ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"
      || [regexp {^(FILLER|DECAP|TAP)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set right [list [expr {$x + [$master getWidth]}] $y]
  if {![dict exists $fillers $right]} continue
  set filler [dict get $fillers $right]
  $filler setLocation $x $y
  $inst setLocation [expr {$x + [[$filler getMaster] getWidth]}] $y
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  error "no logic cell beside a one-site filler"
}
puts "Case: $moved moved one site east, past [$filler getName]"
