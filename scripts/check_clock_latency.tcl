# Insertion delay and skew of both clock trees at their sinks

source scripts/load_corner.tcl
set latency_max $::env(CLOCK_LATENCY_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
set handoff_mean $::env(CLOCK_MEAN_HANDOFF)
set handoff_tolerance $::env(CLOCK_MEAN_TOLERANCE)
set sram_offset_max $::env(SRAM_OFFSET_MAX)
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# sinks
# A sink is a register's clock pin or an SRAM's clock pin. Antenna diodes
# and the tree builder's dummy loads on clock nets launch nothing, so they
# are not sinks.
proc launches {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {"Reg Clk to Q" "Latch En to Q"}} { set found 1 }
  }
  $edges finish
  return $found
}
set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  if {[lacks_parasitics $pin]} {
    fail "$corner $mode: [get_full_name $pin] drives a net without parasitics"
  }
  if {[get_property $pin direction] ne "input"} continue
  set passes 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} { set passes 1 }
  }
  if {$passes} continue
  if {![launches $pin] && ![string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
  lappend sinks $pin
}

# active edge of a sink, from its clock-to-output arc
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set edge_name rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

# late arrival at each sink, against its clock's edge
sta::worst_slack_cmd max
set records {}
set macro_pins {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$corner $mode: $name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [lindex $clocks 0]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    fail "$corner $mode: $name has no clock arrival"
    continue
  }
  set latency [expr {1e9 * ([$path arrival] - [$clock time $edge])}]
  if {[get_name [[$pin instance] cell]] in $macro_masters} {
    set kind macro
    lappend macro_pins $name
  } else {
    set kind register
  }
  lappend records [list [get_name $clock] $kind $latency $name]
}

# Every SRAM clock pin must be a sink of some clock.
foreach master $macro_masters {
  foreach instance [get_cells -filter "ref_name == $master" *] {
    foreach terminal {A_CLK B_CLK} {
      set name [get_full_name $instance]/$terminal
      if {$name ni $macro_pins} { fail "$corner $mode: $name is no clock sink" }
    }
  }
}

# figures per clock
# Skew here is the spread of late arrivals over all sinks of one clock,
# registers and SRAMs together, which bounds the skew of any pair of them.
proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sorted [lsort -real -index 2 [lsearch -all -inline -index 0 $records $clock_name]]
  if {![llength $sorted]} {
    fail "$corner $mode: clock $clock_name reaches no sink"
    continue
  }
  lassign [lindex $sorted 0] -> -> earliest earliest_pin
  lassign [lindex $sorted end] -> -> latest latest_pin
  set skew [expr {$latest - $earliest}]
  set register_latencies [lmap record [lsearch -all -inline -index 1 $sorted register] { lindex $record 2 }]
  set macro_latencies [lmap record [lsearch -all -inline -index 1 $sorted macro] { lindex $record 2 }]
  puts [format "  %s %s %s: %d register and %d SRAM clock pins, insertion %.3f to %.3f ns, skew %.3f ns" \
    $corner $mode $clock_name [llength $register_latencies] [llength $macro_latencies] $earliest $latest $skew]
  puts "    earliest $earliest_pin, latest $latest_pin"
  lappend summary [format "%s up to %.3f ns with skew %.3f ns" $clock_name $latest $skew]
  if {[llength $macro_latencies]} {
    set offset [expr {[mean $macro_latencies] - [mean $register_latencies]}]
    puts [format "    SRAM clock pins %.3f to %.3f ns, mean %.3f ns against the registers' %.3f ns, offset %+.3f ns" \
      [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies] \
      [mean $macro_latencies] [mean $register_latencies] $offset]
    if {abs($offset) > $sram_offset_max} {
      fail [format "%s %s %s: SRAM clock pins %+.3f ns from the registers' mean, over %s ns" \
        $corner $mode $clock_name $offset $sram_offset_max]
    }
  }

  # The core cluster and the L2 controller are balanced to the registers'
  # mean clk arrival of the hand-off release at the slow corner, without
  # top-level delay, so a new tree must keep it.
  if {$clock_name eq "clk" && $corner eq "slow"} {
    set register_mean [mean $register_latencies]
    puts [format "    registers' mean %.3f ns against the hand-off's %.3f ns, %+.3f ns" \
      $register_mean $handoff_mean [expr {$register_mean - $handoff_mean}]]
    if {abs($register_mean - $handoff_mean) > $handoff_tolerance} {
      fail [format "%s %s clk: registers' mean %.3f ns, %+.3f ns from the hand-off's %.3f ns, over %s ns" \
        $corner $mode $register_mean [expr {$register_mean - $handoff_mean}] $handoff_mean $handoff_tolerance]
    }
  }
  if {$latest > $latency_max} {
    set late 0
    foreach record [lreverse $sorted] {
      lassign $record -> -> latency name
      if {$latency <= $latency_max} break
      puts [format "late: %s %.3f ns" $name $latency]
      incr late
    }
    fail [format "%s %s %s: insertion delay %.3f ns at %s, %d sinks over %s ns" \
      $corner $mode $clock_name $latest $latest_pin $late $latency_max]
  }
  if {$skew > $skew_max} {
    fail [format "%s %s %s: skew %.3f ns from %s to %s, over %s ns" $corner $mode $clock_name $skew $earliest_pin $latest_pin $skew_max]
  }
}

if {$failures} {
  puts "clock-latency: FAIL, $failures misses, $corner corner, $mode mode: [join $summary {, }]"
  exit 1
}
puts "clock-latency: pass, $corner corner, $mode mode: [join $summary {, }]"
