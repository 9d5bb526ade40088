# Parse the report of a few slew misses, then one whose first row the report
# split over two lines, which must stop with an error.
source eco/slew_misses.tcl
proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set misses [slew_misses [read_text tests/cases/eco_slew_report.txt]]
if {$misses ne {0.800 {3 3.109 y} 2.507 {1 3.109 u3/Y}}} {
  error "slew-report: the plain report read as '$misses'"
}
puts "slew-report: plain report read as $misses"

if {![catch {slew_misses [read_text tests/cases/eco_slew_report_split.txt]} message]} {
  error "slew-report: the split report was read without an error"
}
puts "slew-report: split report rejected, as it must be ($message)"
