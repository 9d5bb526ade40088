# Bad chains: one ordinary flop of chain 0 taken off it, its neighbours joined
# round it. check_floorplan must count it, since it is not a spare.
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set step 0} {$step < 100} {incr step} {
  set flop ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
  }
  if {$flop eq ""} { error "scan_flop_unchained: chain 0 leaves scan_in\[0\] through a buffer" }
  set next ""
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
  }
  if {$next ne "" && $step >= 10} break
  set net [[$flop findITerm Q] getNet]
}
$next disconnect
$next connect [[$flop findITerm SCD] getNet]
[$flop findITerm SCD] disconnect
puts "scan_flop_unchained: [$flop getName] taken off chain 0"
