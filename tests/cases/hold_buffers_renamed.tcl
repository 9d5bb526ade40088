# Bad hold repair: every buffer outside the clock trees is renamed as
# repair_timing -hold names its cells, which puts far more than the allowed
# share of cell area in hold buffers. check_hold_share must reject it.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
  $inst rename hold[incr count]
}
puts "patch: $count buffers renamed as hold buffers"
