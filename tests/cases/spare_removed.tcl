# expect: FAIL: the database has no spare cells
# Remove every spare, as a database built without them.
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "bad case: removed $removed spares"
