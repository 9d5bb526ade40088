# Timing repair on the built clock trees: electrical, setup, then hold

source flow/settings.tcl
source flow/issue_loop.tcl
source flow/clock_edits.tcl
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

# issue-loop clock gates
# A queue, head or R gate hangs two levels below its tap, so its clock comes
# about 0.8 ns before the tracker registers that launch the loop into its
# enable (run r27: -0.084 ns at core 0's queue 1 gate, launched at 1.84 ns
# and captured at 1.01 ns). A gate whose enable is short of 0.15 ns gets a
# sg13g2_buf_2 ahead of its clock pin, up to two, as long as the registers
# behind it keep 0.3 ns of launch slack and stay below the latest register
# (a buffer adds about 0.12 ns there).
set block [ord::get_db_block]
set delayed_gates 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  set chosen {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(u_r_gate|g_head\\\[\d\\\]\.u_gate|g_queue\\\[\d\\\]\.u_gate)\.u_cell$} $name]} continue
    set slack [get_property [get_pins $name/GATE] slack_max]
    if {$slack >= 0.15} continue
    set launch 1e9
    set last 0.0
    foreach register [clocked_registers [[$inst findITerm GCLK] getNet]] {
      set register_name [$register getName]
      set output [[$register getFirstOutput] getMTerm]
      set launch [expr {min($launch, [get_property [get_pins $register_name/[$output getName]] slack_max])}]
      set last [expr {max($last, [clock_arrival [get_pins $register_name/CLK]])}]
    }
    if {$launch < 0.3 || $last + 0.12 > $latest} {
      puts [format "repair: gate %s at %.3f ns stays, its registers' launch slack %.3f ns, latest %.3f ns" $name $slack $launch $last]
      continue
    }
    lappend chosen $inst
    puts [format "repair: gate %s at %.3f ns clocked later, its registers' launch slack %.3f ns, latest %.3f of %.3f ns" $name $slack $launch $last $latest]
  }
  if {![llength $chosen]} break
  foreach inst $chosen {
    insert_clock_buffer [$inst findITerm CLK] clk_gate_delay_$delayed_gates
    incr delayed_gates
  }
  detailed_placement
}
puts "repair: $delayed_gates buffers ahead of issue-loop clock gates"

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
mirror_cells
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
