# Deliberate clock tree fault

# move the first coalescer register off its leaf clock net onto the clock mux output
set mux_net [[[$block findInst u_clock_reset/u_clock_or/u_or] findITerm Y] getNet]
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_coalescer/* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
  }
}
set moved ""
foreach name [lsort $registers] {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq $mux_net} continue
  $clock_pin disconnect
  $clock_pin connect $mux_net
  set moved $name
  break
}
if {$moved eq ""} {
  error "no coalescer register on a leaf clock net"
}
puts "Case: $moved now clocked straight from the mux output"
