# Slew misses of one report_check_types -max_slew -violators report, as a
# dict from limit to {count worst pin}. A line of any other form stops the
# ECO, since a changed report would otherwise read as no miss at all.
proc slew_misses {report} {
  set misses {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
      error "eco: unparsed line in the slew report: '$line'"
    }
    lassign [expr {[dict exists $misses $limit] ? [dict get $misses $limit] : {0 0 {}}}] count worst where
    if {$slew > $worst} {
      set worst $slew
      set where $pin
    }
    dict set misses $limit [list [incr count] $worst $where]
  }
  return $misses
}
