# Clock trees of clk and ring_clk, legalization and the first propagated timing

source flow/settings.tcl
open_stage $build/6_dpl.odb
set_dont_use $dont_use
file mkdir $build/reports

# clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks, and the root from the south-centre clk pin is buffered every
# 200 um on its way to the centre band. At 100 um the tree had 10 to 11
# buffer levels and 4.0 ns of insertion (run r14).
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 \
  -distance_between_buffers 200 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# clock gates beside their trees
# A sg13g2_slgcp_1 is the only size of the gate, and the tree builder puts a
# gate's first buffer at the centre of its registers, often far from the gate.
# Routed, bank 0's M and E gates then drove 0.94 to 1.18 ns of slew. Each gate
# that drives one buffer is moved next to it, and its enable wire grows
# instead, which the timing repair buffers.
set block [ord::get_db_block]
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} continue
  set first [lindex $loads 0]
  if {![string match sg13g2_buf* [[$first getMaster] getName]]} continue
  lassign [$first getLocation] first_x first_y
  $inst setLocation [expr {$first_x - [[$inst getMaster] getWidth]}] $first_y
  incr gates_moved
}
puts "cts: $gates_moved clock gates moved beside their first buffer"

# clock entry
# The tree's root buffer stands at the centre of its sinks, about 800 um from
# the clk pin, and the port alone drove that wire with 0.5 ns of delay in run
# r14. A strong buffer beside each clock pin drives it instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock_port {clk ring_clk} {
  set pin_box [[$block findBTerm $clock_port] getBBox]
  set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set entry_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $clock_port -location [list $entry_x $entry_y] \
    -buffer_name ${clock_port}_entry_buffer -net_name ${clock_port}_entry
}

# latency trim
# The tree builder hangs the clock gates and the macro clock pins on a tree of
# their own and pads it with delay buffers up to the latency of the
# free-running registers. The registers behind a large gate (bank 0's E and M
# stages) then arrive a whole subtree later, up to 3.15 ns in run r15, and the
# macros land mid-spread instead of early. We move such a branch from its
# driver's output to the driver's input, latest first, as long as no register
# below it comes before the earliest register today, until the registers fit a
# 0.55 ns window and the macros sit 0.15 to 0.45 ns before the registers'
# mean. A driver left without loads is removed.
# late arrival of the rising clock at a pin, in ns
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {1e9 * [$path arrival]}]
}

# buffers and clock gates of the tree
proc tree_cell {inst} {
  return [regexp {^sg13g2_(buf|slgcp|lgcp)} [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
  return $iterm
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# earliest and latest arrival below a clock net, registers and macros apart
proc net_spread {net} {
  if {[dict exists $::spread $net]} { return [dict get $::spread $net] }
  set result {{} {} {} {}}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set below [net_spread [$output getNet]]
    } else {
      set key "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $::sink_arrival $key]} continue
      set a [dict get $::sink_arrival $key]
      if {[[$inst getMaster] isBlock]} { set below [list {} {} $a $a] } else { set below [list $a $a {} {}] }
    }
    set merged {}
    foreach old $result new $below function {min max min max} {
      if {$old eq ""} { lappend merged $new } elseif {$new eq ""} { lappend merged $old } else { lappend merged [tcl::mathfunc::$function $old $new] }
    }
    set result $merged
  }
  dict set ::spread $net $result
  return $result
}

# clock nets below a net
proc subtree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![tree_cell $inst]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend nets {*}[subtree_nets [$output getNet]]
  }
  return $nets
}

proc trim_pass {root_net} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::sink_arrival {}
  set ::spread {}
  set total 0.0
  set count 0
  set low 1e9
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    set a [clock_arrival $pin]
    if {$a eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set ::sink_arrival "[$inst getName]/[get_property $pin lib_pin_name]" $a
    if {[[$inst getMaster] isBlock]} continue
    set total [expr {$total + $a}]
    incr count
    set low [expr {min($low, $a)}]
  }
  set mean [expr {$total / $count}]
  set limit [expr {$low + 0.55}]
  net_spread $root_net

  # candidates: a tree cell moved from its driver's output to the driver's input
  set candidates {}
  foreach net [subtree_nets $root_net] {
    set cell [net_driver $net]
    if {$cell eq "NULL" || ![tree_cell $cell]} continue
    set input [clock_input $cell]
    set upper_net [$input getNet]
    set driver [net_driver $upper_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    set target_net [[$driver findITerm A] getNet]
    if {[net_driver $target_net] eq "NULL"} continue
    if {[llength [$target_net getITerms]] > 8} continue
    set delay [expr {[clock_arrival [get_pins [$driver getName]/X]] - [clock_arrival [get_pins [$driver getName]/A]]}]
    lassign [dict get $::spread $net] early late macro_early macro_late
    if {$early ne ""} {
      if {$late <= $limit || $early - $delay < $low} continue
      if {$macro_early ne "" && $macro_early - $delay < $mean - 0.45} continue
    } elseif {$macro_early ne ""} {
      set late $macro_late
      if {$late <= $mean - 0.15 || $macro_early - $delay < $mean - 0.45} continue
    } else {
      continue
    }
    lappend candidates [list $late $cell $driver $net $upper_net $target_net]
  }
  puts [format "trim: registers from %.3f ns, mean %.3f ns, %d candidates" $low $mean [llength $candidates]]

  # Moves in one pass touch disjoint parts of the tree.
  set touched {}
  set moved 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate late cell driver net upper_net target_net
    set path [list $net $upper_net $target_net]
    set up $target_net
    for {set depth 0} {$depth < 40} {incr depth} {
      set above [net_driver $up]
      if {$above eq "NULL" || ![tree_cell $above]} break
      set up [[clock_input $above] getNet]
      lappend path $up
    }
    set clash 0
    foreach other $path { if {[dict exists $touched $other]} { set clash 1; break } }
    if {$clash} continue
    foreach other [concat $path [subtree_nets $net] [subtree_nets $upper_net]] { dict set touched $other 1 }
    set input [clock_input $cell]
    $input disconnect
    $input connect $target_net
    if {[llength [$upper_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $upper_net
    }
    incr moved
  }
  puts "trim: $moved moves"
  return $moved
}

set port_net [[$block findBTerm clk] getNet]
set entry_buffer [[lindex [$port_net getITerms] 0] getInst]
set root_net [[$entry_buffer getFirstOutput] getNet]
set moves 0
for {set pass 0} {$pass < 100} {incr pass} {
  set moved [trim_pass $root_net]
  if {$moved == 0} break
  incr moves $moved
}
puts "cts: $moves branches moved up the tree"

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
