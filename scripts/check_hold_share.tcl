# Share of standard-cell area in hold buffers, and the utilization

set odb $::env(CHECK_ODB)
if {![file exists $odb]} { error "$odb does not exist" }
read_db $odb
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  puts "check: applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}
set patterns $::env(HOLD_BUFFER_PATTERN)
set share_max $::env(HOLD_SHARE_MAX)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {width height} { return [expr {double($width) * $height / $::dbu / $::dbu}] }

# cell areas
# Standard cells are row cells with a signal pin, so fill and decap count
# for neither side.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [area [$master getWidth] [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {![string match CORE* [$master getType]]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signals 1 }
  }
  if {!$signals} continue
  set cell_area [expr {$cell_area + $size}]
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set hold_area [expr {$hold_area + $size}]
      incr hold_count
      dict incr hold_masters [$master getName]
      break
    }
  }
}
if {$cell_area == 0} { error "$odb holds no standard cell" }

# utilization
# Rows are cut under every macro and its halo, so their area is the core
# area less macros and halos.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area [$box dx] [$box dy]]}]
}
set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
puts [format "  standard cells %.0f um2, of which %d hold buffers (%s) take %.0f um2" \
  $cell_area $hold_count [join $patterns " "] $hold_area]
dict for {master count} $hold_masters { puts "    $master $count" }
puts [format "  core %.0f um2, macros %.0f um2, rows %.0f um2, utilization %.1f%% of the rows" \
  $core_area $macro_area $row_area [expr {100 * $cell_area / $row_area}]]

set share [expr {100 * $hold_area / $cell_area}]
if {$share >= $share_max} {
  puts [format "hold-share: FAIL, hold buffers %.2f%% of standard-cell area, at or over %s%%; utilization %.1f%%" \
    $share $share_max [expr {100 * $cell_area / $row_area}]]
  exit 1
}
puts [format "hold-share: pass, hold buffers %.2f%% of standard-cell area, under %s%%; utilization %.1f%%" \
  $share $share_max [expr {100 * $cell_area / $row_area}]]
