# Global routing, repair on routed parasitics, and antenna repair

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

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/9_grt_congestion_timing.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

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
