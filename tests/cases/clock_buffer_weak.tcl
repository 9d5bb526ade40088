# Bad clock tree: the clock buffer with the widest output net becomes an
# sg13g2_buf_1, far too weak for its load. check_clock_slew must reject it.
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $widest} {
    set widest $span
    set buffer $inst
  }
}
$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
# Timing names carry no escapes.
puts "patch: [string map {\\ {}} [$buffer getName]] now sg13g2_buf_1"
