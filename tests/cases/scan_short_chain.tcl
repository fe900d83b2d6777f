# Deliberate scan fault

# bridge chain 3 past its ninth flip-flop, so that the chain is one stage shorter
set members [dict get $chains 3]
set skipped [lindex $members 8]
set before [$block findInst [lindex $members 7]]
set after [$block findInst [lindex $members 9]]
set scan_input [$after findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm QN] getNet]
puts "Case: chain 3 bypasses $skipped"
