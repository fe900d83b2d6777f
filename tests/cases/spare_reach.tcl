# expect: clusters within reach, under 5
# without the start database, so that only the clusters' reach can fail
# Keep the clusters of the two westmost tile columns only.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(\d+)_} [$inst getName] -> column] || $column <= 1} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "bad case: removed $removed spares east of column 1"
