# Bad clock tree: the leaf clock buffer with the most sinks and the buffer
# that drives it become delay cells, which puts its sinks far past the
# insertion limit. check_clock_latency must reject it.
set most 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      set loads {}
      break
    }
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {[llength $loads] > $most} {
    set most [llength $loads]
    set leaf $inst
    set leaf_loads $loads
  }
}
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    [$iterm getInst] swapMaster $delay
  }
}
$leaf swapMaster $delay

# Timing names carry no escapes.
puts "patch: [string map {\\ {}} [$leaf getName]] and its driver now sg13g2_dlygate4sd3_1"
foreach load $leaf_loads { puts "patch: load [string map {\\ {}} $load]" }
