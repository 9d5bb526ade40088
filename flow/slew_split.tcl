# Routed nets over the slew limit, split by a buffer
# The resizer's repair_design judges a new buffer on estimated wires, and on
# the routed layout it left 2-pin nets from cells in a pin channel to the
# logic region over the 1.2 ns limit: a sg13g2_nand3_1, which has no larger
# size, drove 281 um to its load at 1.307 ns in trial t14, and r37 kept 14
# such pins up to 1.246 ns. Each signal net whose pins read more than the
# margin below the limit on the extracted wires gets a sg13g2_buf_4 halfway
# between its driver and the centre of its loads. Nets that the repairs
# leave alone (dont_touch: ports and pin channel buffers) and clock nets are
# listed and kept.
proc split_slow_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] 1
  }
  set split 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
      puts "slew split: $name kept, a port or held net"
      continue
    }
    set driver ""
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        incr sum_x $x
        incr sum_y $y
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} continue
    set x [expr {([lindex $driver 0] + $sum_x / double($loads)) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $sum_y / double($loads)) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list $x $y] \
      -buffer_name slew_split -net_name slew_split_net
    puts [format "slew split: %s, %d loads, buffer at %.1f %.1f um" $name $loads $x $y]
    incr split
  }
  puts "slew split: $split nets split"
  return $split
}
