# Timing repair on the built clock trees: electrical, setup, then hold

source flow/settings.tcl
source flow/issue_loop.tcl
set ::clock_tree_built 1
open_stage $build/7_cts.odb
set_dont_use $dont_use
file mkdir $build/reports

# Port nets stay as they are, a straight Metal5 run to the port buffer at
# the stack's inner edge. Hold repair put a delay cell on an input port
# net, legalized far from its buffer, and it drove the 700 um wire at 2 ns
# of slew (run r22).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

estimate_parasitics -placement
repair_design -verbose

# Setup is repaired with a margin, since global routing reads about half a
# nanosecond worse than the placement estimate before extraction recovers it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_iterations 600 -verbose

# Hold is repaired above the base revision's 40 ps, and hold buffers may not
# take more than the specification's tenth of the cell area.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set report $build/reports/8_repair_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_design_area >> $report
puts [format "repair: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

report_issue_loop repair $build/reports/8_repair_issue_loop.rpt

save_stage $build/8_repair.odb
