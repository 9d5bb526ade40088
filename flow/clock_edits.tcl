# Clock buffers added to the built tree

# late arrival of the rising clock at a pin, in ns
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} { return "" }
  return [expr {1e9 * [$path arrival]}]
}

# registers below a clock net, through its buffers
proc clocked_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      if {[$output getNet] ne "NULL"} { lappend registers {*}[clocked_registers [$output getNet]] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $inst
    }
  }
  return $registers
}

# a sg13g2_buf_2 ahead of an input pin, at its instance
proc insert_clock_buffer {iterm name} {
  set block [ord::get_db_block]
  set upper_net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $upper_net
  [$buffer findITerm X] connect $net
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  if {[$upper_net getNonDefaultRule] ne "NULL"} {
    puts "clock edits: $name hangs on [$upper_net getName], which has a non-default rule"
  }
  return $buffer
}

# The cts and repair stages place their padding and gate buffers on
# placement estimates, which put gated registers up to 0.2 ns off their
# routed arrivals (run r29: core 0's queue 1 registers at 2.102 ns estimated
# and 1.903 ns routed). Here the routed arrivals decide two corrections. A
# leaf net whose registers all come more than the window before the latest
# register gets a buffer ahead of its driver. An issue-loop gate whose enable
# is short of the margin gets a buffer ahead of its clock pin, where its
# registers keep 0.3 ns of launch slack and stay 0.15 ns below the latest.
proc correct_clocks {window margin} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { dict set arrivals [$inst getName] $arrival }
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set floor [expr {$latest - $window}]
  puts [format "clock edits: registers up to %.3f ns, leaf nets below %.3f ns get a buffer" $latest $floor]

  # slow leaves
  # The leaf buffers were sized on the placement estimate (cts stage). A
  # routed leaf net that detours round a pin channel can exceed that: in run
  # r37 one sg13g2_buf_4 with five registers gave 0.275 ns at the slow corner
  # and 169 ps at typical, against the sign-off's 150 ps clock-pin slew there.
  # The typical slew was 0.61 of the slow one, so a leaf buffer whose
  # registers read over 0.21 ns at the slow corner (about 130 ps typical)
  # takes the next size.
  set resized_leaves 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} { set driver $inst; continue }
      if {![dict exists $arrivals [$inst getName]]} {
        # an antenna diode or a dummy load launches nothing
        if {[$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} continue
        set leaf 0
        break
      }
      set worst [expr {max($worst, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    if {!$leaf || $driver eq "" || $worst <= 0.21} continue
    set size [[$driver getMaster] getName]
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    if {![dict exists $sizes $size]} {
      puts [format "clock edits: leaf %s (%s) stays, its registers' slew %.3f ns" [$driver getName] $size $worst]
      continue
    }
    set next [dict get $sizes $size]
    $driver swapMaster [[ord::get_db] findMaster $next]
    incr resized_leaves
    puts [format "clock edits: leaf %s from %s to %s, its registers' slew %.3f ns" [$driver getName] $size $next $worst]
  }

  # early leaf nets
  # Antenna diodes and the tree builder's dummy loads on a leaf net launch
  # nothing and are passed over.
  set early {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set register_arrivals {}
    set other_loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[dict exists $arrivals [$inst getName]]} {
        lappend register_arrivals [dict get $arrivals [$inst getName]]
      } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        set other_loads 1
      }
    }
    if {$driver eq "" || $other_loads || ![llength $register_arrivals]} continue
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    set last [tcl::mathfunc::max {*}$register_arrivals]
    if {$last >= $floor} continue
    lappend early [list $driver $last]
  }
  # A sg13g2_buf_2 adds about 0.08 ns on a leaf, so a leaf far below the
  # floor gets up to three.
  set padded 0
  foreach item $early {
    lassign $item driver last
    set count [expr {min(3, max(1, int(ceil(($floor - $last) / 0.08))))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_clock_buffer [$driver findITerm A] clk_skew_pad_$padded
      incr padded
    }
    puts [format "clock edits: %d buffers ahead of %s, its registers up to %.3f ns" $count [$driver getName] $last]
  }

  # issue-loop gates
  set delayed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(u_r_gate|g_head\\\[\d\\\]\.u_gate|g_queue\\\[\d\\\]\.u_gate)\.u_cell$} $name]} continue
    set slack [get_property [get_pins $name/GATE] slack_max]
    if {$slack >= $margin} continue
    set launch 1e9
    set last 0.0
    foreach register [clocked_registers [[$inst findITerm GCLK] getNet]] {
      set register_name [$register getName]
      set output [[$register getFirstOutput] getMTerm]
      set launch [expr {min($launch, [get_property [get_pins $register_name/[$output getName]] slack_max])}]
      if {[dict exists $arrivals $register_name]} { set last [expr {max($last, [dict get $arrivals $register_name])}] }
    }
    if {$launch < 0.3 || $last + 0.15 > $latest} {
      puts [format "clock edits: gate %s at %.3f ns stays, its registers' launch slack %.3f ns, latest %.3f ns" $name $slack $launch $last]
      continue
    }
    insert_clock_buffer [$inst findITerm CLK] clk_gate_late_$delayed
    puts [format "clock edits: gate %s at %.3f ns clocked later, its registers' launch slack %.3f ns, latest %.3f ns" $name $slack $launch $last]
    incr delayed
  }
  puts "clock edits: $resized_leaves leaf buffers resized, $padded leaf buffers, $delayed gate buffers"
}
