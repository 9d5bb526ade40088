# Clock trees of clk and ring_clk, legalization and the first propagated timing

source flow/settings.tcl
open_stage $build/6_dpl.odb
set_dont_use $dont_use
file mkdir $build/reports

# clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks, and the root from the south-centre clk pin is buffered every
# 100 um on its way to the centre band.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# legalization
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Port budgets are taken against the tree's mean arrival, so the SDC is read
# again once the tree exists.
set ::clock_tree_built 1
read_constraints

# tree figures at the slow corner
estimate_parasitics -placement
set report $build/reports/7_cts_clock.rpt
report_clock_latency -scenes slow -digits 3 > $report
report_clock_skew -setup -scenes slow -digits 3 >> $report
report_clock_skew -hold -scenes slow -digits 3 >> $report
report_check_types -max_slew -violators >> $report

# macro clock pins
set channel [open $report a]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} { lappend macro_pins [get_pins [$inst getName]/$name] }
}
sta::worst_slack_cmd max
set macro_names {}
set macro_late {}
set macro_slews {}
foreach pin $macro_pins {
  set vertex [lindex [$pin vertices] 0]
  set arrival [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
  lappend macro_late $arrival
  lappend macro_slews [get_property $pin slew_max]
  lappend macro_names [get_full_name $pin]
  puts $channel [format "%-70s %.3f ns" [get_full_name $pin] [expr {1e9 * $arrival}]]
}
puts [format "cts: %d macro clock pins, late arrival %.3f to %.3f ns, clock slew up to %.3f ns" \
  [llength $macro_pins] [expr {1e9 * [tcl::mathfunc::min {*}$macro_late]}] [expr {1e9 * [tcl::mathfunc::max {*}$macro_late]}] \
  [tcl::mathfunc::max {*}$macro_slews]]
close $channel

# register clock pins
foreach clock {clk ring_clk} {
  set register_late {}
  set register_slews {}
  foreach pin [sta::all_registers -clock_pins -clock $clock] {
    if {[get_full_name $pin] in $macro_names} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    lappend register_late [$path arrival]
    lappend register_slews [get_property $pin slew_max]
  }
  puts [format "cts: %s, %d register clock pins, late arrival %.3f to %.3f ns, clock slew up to %.3f ns" \
    $clock [llength $register_late] [expr {1e9 * [tcl::mathfunc::min {*}$register_late]}] \
    [expr {1e9 * [tcl::mathfunc::max {*}$register_late]}] [tcl::mathfunc::max {*}$register_slews]]
}

# slow-corner timing
set report $build/reports/7_cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 >> $report
report_design_area >> $report
puts [format "cts: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

save_stage $build/7_cts.odb
