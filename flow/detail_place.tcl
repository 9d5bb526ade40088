# Electrical repair, detailed placement and the placed timing

source flow/settings.tcl
source flow/routing_layers.tcl
source flow/issue_loop.tcl
open_stage $build/5_gpl.odb
set_dont_use $dont_use
file mkdir $build/reports

# Every switching port gets its own buffer. Gain-based buffering builds the
# fanout trees from stronger buffers than the plain repair, which chained
# sg13g2_buf_1 cells and cost about 6 ns on the issue paths.
estimate_parasitics -placement
buffer_ports

# port buffers at the stacks' inner edges
# A west or east pin's wire crosses its stack on one Metal5 track, so its
# port buffer stands where that track meets the logic region, not over the
# macros where buffer_ports puts it. Each input gets an antenna diode
# beside its buffer, since 700 um of Metal5 on one gate breaks the antenna
# ratio.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set logic_x0 0
set logic_x1 [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] + [$box xMax] < [[$block getDieArea] xMax]} {
    set logic_x0 [expr {max($logic_x0, [$box xMax])}]
  } else {
    set logic_x1 [expr {min($logic_x1, [$box xMin])}]
  }
}
set halo [expr {round(12.0 * $dbu)}]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set moved 0
foreach bterm [$block getBTerms] {
  set pin_box [$bterm getBBox]
  if {[$pin_box xMin] <= 0} {
    set x [expr {$logic_x0 + $halo}]
  } elseif {[$pin_box xMax] >= [[$block getDieArea] xMax]} {
    set x [expr {$logic_x1 - $halo - round(10.0 * $dbu)}]
  } else {
    continue
  }
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    $buffer setLocation $x $y
    incr moved
    if {[$bterm getIoType] ne "INPUT"} continue
    set diode [odb::dbInst_create $block $diode_master port_diode_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]]
    $diode setLocation [expr {$x + round(4.0 * $dbu)}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
global_connect
puts "place: $moved port buffers moved to the stacks' inner edges, $diodes antenna diodes"

# read capture at the SRAM pins
# The placer pulls each read-data capture flop toward the correction logic
# that it feeds, up to 320 um from its A_DOUT pin, and the pin's wire then
# loads the SRAM beyond its 64 fF limit (run r24). Each capture flop goes
# to its pin, just outside the halo on the macro's pin edge.
set captures 0
set row_height [expr {round(3.78 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
    incr captures
  }
}
puts "place: $captures read capture flops moved to their A_DOUT pins"

repair_design -buffer_gain 4.0 -verbose

# Timing is repaired on legal positions: legalizing the placement with its
# new buffers moves cells by 18 um on average and up to 290 um, which undid
# a repair made before it (run r19).
detailed_placement
mirror_cells
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 3000 -verbose

# Setup repair can leave a few slews just over the limit, and legalizing what
# it added moves a few drivers off their loads.
repair_design -verbose
detailed_placement
estimate_parasitics -placement
repair_design -verbose
detailed_placement
check_placement -verbose
global_connect

# Every cell now sits on a rail, so the full grid check applies.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/logs/6_dpl_$net.rpt} message]} {
    error "place: $net fails check_power_grid: $message"
  }
}

# placed timing at the slow corner
estimate_parasitics -placement
set report $build/reports/6_dpl_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_design_area >> $report
puts [format "place: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end -digits 3 > $build/reports/6_dpl_endpoints.rpt

report_issue_loop place $build/reports/6_dpl_issue_loop.rpt

save_stage $build/6_dpl.odb

# congestion estimate
# The routes are not kept; this global route only reports the overflow of the
# placement, with 30% of each layer's tracks held back for detailed routing.
set_global_routing_layers
set_global_routing_layer_adjustment Metal2-Metal5 0.3
if {[catch {global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/6_dpl_congestion.rpt -verbose} message]} {
  puts "place: no congestion estimate, global routing stopped: $message"
}
