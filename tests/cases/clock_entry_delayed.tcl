# Bad clock tree: a delay cell right behind the clk entry buffer delays every
# sink, and one ahead of each SRAM clock buffer delays the SRAMs once more.
# check_clock_latency must name the registers' mean against the hand-off and
# the SRAMs' offset from the registers.
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
proc delay_input {iterm name} {
  set net [$iterm getNet]
  set inst [odb::dbInst_create $::block $::delay $name]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $::block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
}
set entry ""
foreach inst [$block getInsts] {
  if {[string match clk_entry_buffer* [$inst getName]]} { set entry $inst }
}
if {$entry eq ""} { error "patch: no clk entry buffer" }
foreach iterm [[[$entry findITerm X] getNet] getITerms] {
  if {![$iterm isOutputSignal]} { lappend entry_loads $iterm }
}
set count 0
foreach iterm $entry_loads { delay_input $iterm bad_entry_delay_[incr count] }
foreach inst [$block getInsts] {
  if {[string match clk_macro_g_* [$inst getName]]} { delay_input [$inst findITerm A] bad_macro_delay_[incr count] }
}
puts "patch: $count delay cells behind the clk entry and ahead of the SRAM clock buffers"
