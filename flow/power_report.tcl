# Power at the typical corner with the workload's activity, and the make-up of
# the clk tree, for a database of any stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set odb $::env(POWER_ODB)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)
foreach file [list $odb $activity] {
  if {![file exists $file]} { error "power: $file is missing" }
}

# corners
# Power is read at the typical corner, as the sign-off reads it, and the
# tree's slews at the slow corner too.
define_corners typ slow
read_liberty -corner typ $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_liberty -corner typ $sram_dir/lib/${sram}_typ_1p20V_25C.lib
  read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $odb
read_sdc flow/zojila_sf_func.sdc
set_propagated_clock [all_clocks]

# parasitics
# A routed database is read with its extraction at each corner; any other
# stage is estimated from placement.
source $platform_dir/setRC.tcl
foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
if {[info exists ::env(POWER_SPEF_TYP)]} {
  foreach corner {typ slow} {
    set spef $::env(POWER_SPEF_[string toupper $corner])
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# workload activity
# The activity file is the toggle count of the sign-off's workload run on the
# netlist, by pin name. Pins that it does not name, such as the cells of a new
# clock tree, take the activity that the timer propagates from the clocks.
namespace eval ::so {}
source $activity

set typ [sta::find_scene typ]
set slow [sta::find_scene slow]
sta::worst_slack_cmd max
set channel [open $report w]
puts $channel "database: $odb"
puts $channel "parasitics: $parasitics"
puts $channel ""

# by class
sta::redirect_string_begin
report_power -scene typ -digits 3
puts $channel [sta::redirect_string_end]

# by cell type
set cells {}
set power_of {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  lassign [sta::instance_power $inst $typ] internal switching leakage total
  dict set power_of [string map {\\ {}} [get_full_name $inst]] $total
  dict update cells $master entry {
    if {![info exists entry]} { set entry {0 0 0} }
    lassign $entry count internal_sum switching_sum
    set entry [list [incr count] [expr {$internal_sum + $internal}] [expr {$switching_sum + $switching + $leakage}]]
  }
}
puts $channel "cell type                          count  internal mW  switching and leakage mW"
set rows [lmap {master entry} $cells { list [expr {[lindex $entry 1] + [lindex $entry 2]}] $master {*}$entry }]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row total master count internal switching
  if {$total < 1e-4} break
  puts $channel [format "%-32s %7d %12.3f %12.3f" $master $count [expr {1e3 * $internal}] [expr {1e3 * $switching}]]
}
puts $channel ""

# clk tree by level
# A level counts the buffers and gates between the clk port and a cell's
# input. A tree cell whose output reaches no clock pin is a dummy load.
set block [ord::get_db_block]
proc tree_master {inst} {
  regexp {^sg13g2_(buf|inv|slgcp|lgcp)} [[$inst getMaster] getName]
}
proc pin_slew {vertex scene} {
  tcl::mathfunc::max {*}[lmap edge {rise fall} { $vertex slew_scenes_string $edge [list $scene] max 0 3 }]
}
set levels {}
set dummies {}
set gated_flops 0
set free_flops 0
set gate_rows {}
set queue [list [list [[$block findBTerm clk] getNet] 0 ""]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net level gate
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![tree_master $inst]} {
      if {[string match sg13g2_*df* $master]} {
        if {$gate eq ""} { incr free_flops } else { incr gated_flops; dict incr gate_rows $gate }
      }
      continue
    }
    set output [$inst getFirstOutput]
    set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$out_net eq "NULL" || [llength [$out_net getITerms]] < 2} {
      dict incr dummies $master
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/[[$output getMTerm] getName]]
    set sinks [expr {[llength [$out_net getITerms]] - 1}]
    set load [sta::Net_capacitance [get_nets [$out_net getName]] $typ max]
    set vertex [lindex [$pin vertices] 0]
    set slew_typ [pin_slew $vertex $typ]
    set slew_slow [pin_slew $vertex $slow]
    set key [list $level $master]
    dict update levels $key entry {
      if {![info exists entry]} { set entry {0 0 0 0 0 0} }
      lassign $entry count sink_sum load_sum worst_typ worst_slow power_sum
      set entry [list [incr count] [expr {$sink_sum + $sinks}] [expr {$load_sum + $load}] \
        [expr {max($worst_typ, $slew_typ)}] [expr {max($worst_slow, $slew_slow)}] \
        [expr {$power_sum + [dict get $power_of [string map {\\ {}} $name]]}]]
    }
    set next_gate $gate
    if {[string match *lgcp* $master]} { set next_gate $name }
    lappend queue [list $out_net [expr {$level + 1}] $next_gate]
  }
}
puts $channel "clk tree cells by level and type (load in fF, slews in ns, power in mW)"
puts $channel "level  cell type         count  mean fanout  mean load  worst slew typ  slow   power"
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign $key level master
  lassign [dict get $levels $key] count sink_sum load_sum worst_typ worst_slow power_sum
  puts $channel [format "%5d  %-16s %6d %11.1f %10.1f %10.3f %10.3f %8.3f" $level $master $count \
    [expr {double($sink_sum) / $count}] [expr {1e15 * $load_sum / $count}] $worst_typ $worst_slow [expr {1e3 * $power_sum}]]
}
puts $channel ""
puts $channel "dummy loads: [expr {[llength $dummies] ? [join [lmap {master count} $dummies { format "%d %s" $count $master }] ", "] : "none"}]"
puts $channel ""

# clock gates and their enables
# The enable's duty is the share of cycles in which the gate passes the clock.
set duty_sum 0.0
puts $channel [format "flops on clk: %d behind a clock gate, %d free-running" $gated_flops $free_flops]
puts $channel "gate                                                   flops  enable duty"
dict for {gate flops} $gate_rows {
  lassign [get_property [get_pins $gate/GATE] activity] rate duty origin
  set duty_sum [expr {$duty_sum + $flops * $duty}]
  puts $channel [format "%-54s %5d %8.3f %s" $gate $flops $duty $origin]
}
if {$gated_flops} {
  puts $channel [format "flops behind a gate are clocked in %.1f%% of cycles on average" [expr {100.0 * $duty_sum / $gated_flops}]]
}
puts $channel ""

# SRAM enables
# Both ports' enables are active high. The duty is the share of the run's
# cycles in which the enable is high, reset and sweep included.
puts $channel "SRAM                                                      A_MEN  B_WEN  power mW"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
foreach inst [lsort $macros] {
  set row [format "%-56s" $inst]
  foreach port {A_MEN B_WEN} {
    lassign [get_property [get_pins $inst/$port] activity] rate duty origin
    append row [format " %6.3f" $duty]
  }
  append row [format " %8.3f" [expr {1e3 * [dict get $power_of [string map {\\ {}} $inst]]}]]
  puts $channel $row
}
close $channel
puts "power: report written to $report"
