# Global routing

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build/8_repair.odb
set_dont_use $dont_use
file mkdir $build/reports

# Only Metal2 and Metal4 run north-south, and over the macros neither is
# free, so every wire between the bands climbs through the row gaps on them.
# The vertical Metal4 keeps more of its tracks for global routing: with 30%
# held back on every layer 1,530 edges overflowed, with 15% on Metal4 and
# Metal5 only 97 (run r15).
set_global_routing_layer_adjustment Metal2-Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15
pin_access
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $build/reports/9_grt_congestion.rpt -verbose

# Repair stays at the clock-tree stage, which keeps 0.1 ns of setup and
# 0.05 ns of hold margin for the routed wires. On this database repair_design
# with global-route parasitics stopped advancing after 46,000 of its 59,000
# nets and was given up after 15 minutes (run r17).

# Antenna repair waits for the detailed routes. Here, after one pass that
# inserted 134 jumpers, its second pass had not ended after 25 minutes (run
# r17).

estimate_parasitics -global_routing
set report $build/reports/9_grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -digits 3 >> $report
report_design_area >> $report
puts [format "grt: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

save_stage $build/9_grt.odb
