# Flow checks on a placed database: constraints, macros, supplies

source flow/settings.tcl
set odb $::env(CHECK_ODB)
read_db $odb
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# constraints of one sign-off mode
# Unmatched names print STA warnings, which the Makefile makes fatal.
set mode $::env(CHECK_MODE)
read_sdc flow/zojila_sf_$mode.sdc
set report $build/logs/ci_check_setup_$mode.rpt
check_setup -verbose > $report
set findings [string trim [read [open $report]]]
if {$findings ne ""} { fail "$mode: check_setup is not clean, see $report" }

# macros: overlaps and grid
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "[$inst getName] is off the manufacturing grid" }
  if {![$inst isFixed]} { fail "[$inst getName] is not fixed" }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMax] > [$obox xMin] && [$box xMin] < [$obox xMax] && [$box yMax] > [$obox yMin] && [$box yMin] < [$obox yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} { fail "$unconnected supply pins unconnected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net: $message" }
}

if {$failures} {
  puts "ci_checks: $failures failures in $odb"
  exit 1
}
puts "ci_checks: $odb passes"
