# Slew at every pin of both clock trees, at one corner and in one mode

source scripts/load_corner.tcl
set limit $::env(CLOCK_SLEW_MAX)

# pins of the clock network
# The timer's clock network holds the ports, every buffer, inverter and gate
# on the way and the sinks' clock pins, and nothing past a sink.
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend tree_pins $source }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend tree_pins $pin }
}

# slews by clock
set count {}
set worst {}
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    dict incr count $clock_name
    if {![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 0]} {
      dict set worst $clock_name [list $slew $name]
    }
  }
  if {$slew > $limit} {
    puts [format "FAIL %s %s: %s slew %.3f ns" $corner $mode $name $slew]
    incr over
  }
  if {[lacks_parasitics $pin]} {
    puts "FAIL $corner $mode: $name drives a net without parasitics"
    incr over
  }
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $count $clock_name]} {
    puts "FAIL $corner $mode: clock $clock_name reaches no pin"
    incr over
    continue
  }
  lassign [dict get $worst $clock_name] slew name
  puts [format "  %s %s %s: %d pins read, worst %.3f ns at %s" \
    $corner $mode $clock_name [dict get $count $clock_name] $slew $name]
}
if {$over} {
  puts "clock-slew: $corner $mode FAIL, $over pins over $limit ns or without parasitics"
  exit 1
}
puts "clock-slew: $corner $mode pass, no pin over $limit ns"
