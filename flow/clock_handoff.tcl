# Hand-off clock trim on the routed layout
#
# The core cluster and the L2 controller are balanced to release 1.1's
# Liberty clk arcs, so the registers' earliest and latest routed arrival must
# stay within 0.05 ns of that release's. The tree of run r40 met the
# registers' mean (+0.042 ns) but came 0.106 ns late at its early end and
# 0.095 ns at its late end. The late end is brought in by larger tree
# buffers, by a leaf one level higher, by one buffer less ahead of a gate
# whose enable has room, or by one padding buffer less below a gate, and the
# early end by one padding buffer less or by larger tree buffers above the
# earliest register. Before that, a path short
# of setup loses the padding buffers above its launching register where the
# registers below them have room. The routed arrivals at the slow corner
# decide. In run r40 the flow's extraction gave the same earliest, latest and
# mean arrival as the sign-off's (1.632, 2.195 and 1.906 ns).

# drivers of a clock pin, from its own net up to the entry
proc clock_drivers {iterm} {
  set drivers {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    lappend drivers $driver
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
  return $drivers
}

proc register_arrivals_routed {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} { lappend arrivals [list $arrival $inst [sta::sta_to_db_pin $pin]] }
  }
  return [lsort -real -index 0 $arrivals]
}

proc report_spread {stage arrivals} {
  set sum 0.0
  foreach item $arrivals { set sum [expr {$sum + [lindex $item 0]}] }
  puts [format "clock hand-off: %s, registers from %.3f to %.3f ns, mean %.3f ns" $stage \
    [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {$sum / [llength $arrivals]}]]
}

# registers below a clock net, with the worst setup slack at their data
# pins, the earliest arrival and the worst hold of the paths they launch
proc register_data_slack {net} {
  set worst 1e9
  set earliest 1e9
  set launch_hold 1e9
  foreach register [clocked_registers $net] {
    foreach pin [get_pins -quiet [$register getName]/D] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    foreach pin [get_pins -quiet [$register getName]/Q] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} { set launch_hold [expr {min($launch_hold, $slack)}] }
    }
    set arrival [clock_arrival [get_pins [$register getName]/CLK]]
    if {$arrival ne ""} { set earliest [expr {min($earliest, $arrival)}] }
  }
  return [list $worst $earliest $launch_hold]
}

# setup through the clock
# The padding buffers balance the spread, and one above a launching register
# can cost its path more than the repair made up: in run r46 a way's read
# capture registers launched 0.25 ns late below two pads, and the path to its
# hit register missed setup by 0.26 ns. For each path short of the margin,
# the pad nearest its launching register goes, while every register below
# that pad keeps 0.1 ns beyond the pad's delay at its data pin and stays
# above the floor of the spread. Returns the nets whose pins changed.
proc launch_pads_for_setup {margin floor} {
  set changed_nets {}
  for {set step 0} {$step < 6} {incr step} {
    set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set removed 0
    set starts {}
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      if {[sta::Pin_is_top_level_port $start]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
      if {$inst eq "NULL"} continue
      lappend starts [list $inst [get_property $path_end slack]]
    }
    foreach item $starts {
      lassign $item start path_slack
      set clock_pin [$start findITerm CLK]
      if {$clock_pin eq "NULL"} continue
      foreach driver [clock_drivers $clock_pin] {
        if {![regexp {^clk_(skew_)?pad_} [$driver getName]]} continue
        set delay [expr {[clock_arrival [get_pins [$driver getName]/X]] - [clock_arrival [get_pins [$driver getName]/A]]}]
        set lower [[$driver findITerm X] getNet]
        lassign [register_data_slack $lower] data_slack earliest
        if {$data_slack - $delay < 0.1 || $earliest - $delay < $floor} {
          puts [format "clock hand-off: %s stays above %s, its registers' setup %.3f ns, earliest %.3f ns" \
            [$driver getName] [$start getName] $data_slack $earliest]
          break
        }
        set upper [[$driver findITerm A] getNet]
        foreach load [$lower getITerms] {
          if {[$load isOutputSignal]} continue
          $load disconnect
          $load connect $upper
        }
        puts [format "clock hand-off: %s removed (%.3f ns) above %s, path slack %.3f ns" \
          [$driver getName] $delay [$start getName] $path_slack]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $lower
        lappend changed_nets $upper
        set removed 1
        break
      }
      if {$removed} break
    }
    if {!$removed} break
  }
  return $changed_nets
}

# setup at an early capture
# A register clocked well before the mean loses the difference from every
# path into it, and most from an input port, whose budget counts from the
# mean: in run r54 the L2 lane's ready input reached a result-lane register
# clocked 0.32 ns before the mean and missed setup by 0.222 ns after the
# sizing. Such a register gets up to three sg13g2_buf_2 ahead of its own
# clock pin, about 0.08 ns each, where its outgoing paths keep 0.1 ns and
# its inputs' hold 0.03 ns beyond 0.1 ns a buffer, and it stays below the
# late limit. Returns the nets whose pins changed.
proc capture_pads_for_setup {margin late_limit} {
  set changed_nets {}
  set padded 0
  # Path ends do not outlive a netlist change, so they are read first.
  set captures {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end [get_property $path_end endpoint]
    if {[sta::Pin_is_top_level_port $end]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    if {$inst eq "NULL"} continue
    lappend captures [list $inst [get_property $path_end slack]]
  }
  foreach item $captures {
    lassign $item inst slack
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set arrival [clock_arrival [get_pins $name/CLK]]
    if {$arrival eq ""} continue
    set launch 1e9
    set hold 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set launch [expr {min($launch, $value)}] }
      } else {
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
      }
    }
    set count [expr {min(3, int(ceil(($margin - $slack) / 0.08)))}]
    while {$count > 0 && ($launch - 0.1 * $count < 0.1 || $hold - 0.1 * $count < 0.03 || $arrival + 0.1 * $count > $late_limit)} {
      incr count -1
    }
    if {$count == 0} {
      puts [format "clock hand-off: %s at %.3f ns keeps its clock, launch slack %.3f ns, hold %.3f ns, arrival %.3f ns" \
        $name $slack $launch $hold $arrival]
      continue
    }
    lappend changed_nets [$clock_pin getNet]
    for {set i 0} {$i < $count} {incr i} {
      while {[[ord::get_db_block] findInst clk_capture_pad_$padded] ne "NULL"} { incr padded }
      insert_clock_buffer $clock_pin clk_capture_pad_$padded
    }
    puts [format "clock hand-off: %d buffers ahead of %s at %.3f ns, launch slack %.3f ns, hold %.3f ns, arrival %.3f ns" \
      $count $name $slack $launch $hold $arrival]
  }
  return $changed_nets
}

# Returns the nets whose pins changed.
proc trim_handoff_clock {late_limit early_limit window} {
  set arrivals [register_arrivals_routed]
  report_spread "as routed" $arrivals
  set changed_nets [launch_pads_for_setup 0.02 [expr {$late_limit - $window}]]
  lappend changed_nets {*}[capture_pads_for_setup 0.02 $late_limit]
  set arrivals [register_arrivals_routed]

  # late end
  # Each register after the limit gets the highest tree builder's buffer
  # above it that is not yet a sg13g2_buf_16 one size up, so that one
  # cluster buffer above a gate serves all its registers. The walk stops at
  # a clock gate whose enable has less than 0.2 ns, since an earlier gate
  # clock shortens its enable, and at the flow's own buffers (trunk, taps,
  # padding), whose delay is wanted.
  set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  set lifts 0
  set lifted {}
  set bypassed {}
  # A larger buffer launches its registers earlier, and so costs the paths
  # from them hold: in trial V1 of run r49 one buffer took 7 ps off the late
  # end and 0.071 ns off the worst hold. Each resize is judged on hold too.
  # One that takes the worst hold below the round's margin of 0.03 ns, and
  # below where it stood, goes back and is not chosen again; the walk then
  # takes the buffer below it.
  set held {}
  set kept {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set chosen {}
    set removals {}
    foreach item [lreverse $arrivals] {
      lassign $item arrival inst iterm
      if {$arrival <= $late_limit} break
      set highest ""
      foreach driver [clock_drivers $iterm] {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
          if {[get_property [get_pins [$driver getName]/GATE] slack_max] < 0.2} break
          continue
        }
        if {![string match clkbuf_* [$driver getName]]} break
        if {[dict exists $sizes $master] && ![dict exists $held [$driver getName]]} { set highest $driver }
      }
      if {$highest ne ""} {
        dict set chosen [$highest getName] $highest
        continue
      }
      # With every buffer at full size, the register's leaf buffer moves up
      # to its driver's input net, one tree level higher, where a
      # sg13g2_buf_16 drives that net within the fanout limit of 8.
      lassign [clock_drivers $iterm] leaf driver above
      if {$above ne "" && [string match clkbuf_* [$leaf getName]] && [string match clkbuf_* [$driver getName]]
          && [[$above getMaster] getName] eq "sg13g2_buf_16" && ![dict exists $lifted [$leaf getName]]} {
        set upper [[$driver findITerm A] getNet]
        set loads [expr {[llength [$upper getITerms]] - 1}]
        dict for {name move} $lifted { if {[lindex $move 1] eq $upper} { incr loads } }
        if {$loads < 8} { dict set lifted [$leaf getName] [list $leaf $upper] }
        continue
      }
      # A buffer that the repairs put ahead of a gate's clock pin for its
      # enable goes where the enable keeps 0.1 ns beyond its delay.
      set found 0
      foreach candidate [clock_drivers $iterm] {
        if {![regexp {^clk_gate_(delay|late)_} [$candidate getName]]} continue
        set gate ""
        foreach load [[[$candidate findITerm X] getNet] getITerms] {
          if {![$load isOutputSignal]} { set gate [$load getInst] }
        }
        if {$gate eq "" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} break
        set delay [expr {[clock_arrival [get_pins [$candidate getName]/X]] - [clock_arrival [get_pins [$candidate getName]/A]]}]
        if {[get_property [get_pins [$gate getName]/GATE] slack_max] - $delay >= 0.1} {
          dict set bypassed [$candidate getName] $candidate
          set found 1
        }
        break
      }
      if {$found} continue
      # A padding buffer below the register's gate went in at the tree for
      # a branch that was early on placement estimates. Where routing made
      # it late (run r54: a bank 1 way's read capture leaves, 2.169 ns with
      # every tree buffer above them at full size), the pad goes, provided
      # that every register below it keeps 0.1 ns of setup and 0.03 ns of
      # launch hold beyond the pad's delay and stays after the earliest.
      foreach candidate [clock_drivers $iterm] {
        if {[string match sg13g2_*lgcp* [[$candidate getMaster] getName]]} break
        if {![regexp {^clk_(skew_)?pad_} [$candidate getName]]} continue
        set name [$candidate getName]
        if {[dict exists $kept $name] || [dict exists $removals $name]} break
        set delay [expr {[clock_arrival [get_pins $name/X]] - [clock_arrival [get_pins $name/A]]}]
        lassign [register_data_slack [[$candidate findITerm X] getNet]] data_slack earliest launch_hold
        if {$data_slack - $delay < 0.1 || $launch_hold - $delay < 0.03 || $earliest - $delay < [lindex $arrivals 0 0]} {
          puts [format "clock hand-off: %s stays (%.3f ns), its registers' setup %.3f ns, launch hold %.3f ns, earliest %.3f ns" \
            $name $delay $data_slack $launch_hold $earliest]
          dict set kept $name 1
          break
        }
        dict set removals $name [list $candidate $delay]
        break
      }
    }
    if {![dict size $chosen] && ![dict size $lifted] && ![dict size $bypassed] && ![dict size $removals]} break
    dict for {name driver} $chosen {
      set master [[$driver getMaster] getName]
      set next [dict get $sizes $master]
      set hold_before [expr {1e9 * [sta::worst_slack_cmd min]}]
      $driver swapMaster [[ord::get_db] findMaster $next]
      set hold_after [expr {1e9 * [sta::worst_slack_cmd min]}]
      if {$hold_after < 0.03 && $hold_after < $hold_before} {
        $driver swapMaster [[ord::get_db] findMaster $master]
        dict set held $name 1
        puts [format "clock hand-off: %s stays %s, as %s hold would go from %.3f to %.3f ns" \
          $name $master $next $hold_before $hold_after]
        continue
      }
      puts "clock hand-off: $name from $master to $next"
      incr resized
    }
    dict for {name move} $lifted {
      lassign $move leaf upper
      set input [$leaf findITerm A]
      lappend changed_nets [$input getNet] $upper
      $input disconnect
      $input connect $upper
      puts "clock hand-off: $name moved up to [$upper getName]"
      incr lifts
    }
    dict for {name buffer} $bypassed {
      set upper [[$buffer findITerm A] getNet]
      set lower [[$buffer findITerm X] getNet]
      foreach load [$lower getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $upper
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $lower
      lappend changed_nets $upper
      puts "clock hand-off: $name removed ahead of its gate"
      incr lifts
    }
    dict for {name removal} $removals {
      lassign $removal pad delay
      set upper [[$pad findITerm A] getNet]
      set lower [[$pad findITerm X] getNet]
      foreach load [$lower getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $upper
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $lower
      lappend changed_nets $upper
      puts [format "clock hand-off: %s removed (%.3f ns) above late registers" $name $delay]
      incr lifts
    }
    set lifted {}
    set bypassed {}
    set arrivals [register_arrivals_routed]
  }
  report_spread "late end trimmed by $resized buffers and $lifts moves" $arrivals

  # early end
  # The padding buffers above the earliest register are weighed by their
  # own delay. Of those that keep every register within the window of the
  # latest, the one that brings that register nearest below the limit is
  # removed, and its loads go to its input net. A smaller leaf buffer gives
  # no delay here: on these light loads it came out as fast or faster.
  # Where no pad fits (run r46: the earliest registers, a way's decode
  # leaves, had none), the earliest register's tree buffers are sized up.
  lassign [lindex $arrivals 0] earliest inst iterm
  set latest [lindex $arrivals end 0]
  set floor [expr {$latest - $window}]
  if {$earliest > $early_limit} {
    set best ""
    foreach driver [clock_drivers $iterm] {
      if {![regexp {^clk_(skew_)?pad_} [$driver getName]]} continue
      set delay [expr {[clock_arrival [get_pins [$driver getName]/X]] - [clock_arrival [get_pins [$driver getName]/A]]}]
      set lowered [expr {$earliest - $delay}]
      set fits [expr {$lowered >= $floor && $lowered <= $early_limit}]
      if {$lowered < $floor} continue
      if {$best eq "" || ($fits && (![lindex $best 3] || $lowered > [lindex $best 1])) || (![lindex $best 3] && $lowered < [lindex $best 1])} {
        set best [list $driver $lowered $delay $fits]
      }
    }
    if {$best eq ""} {
      puts [format "clock hand-off: no padding buffer above %s keeps it above %.3f ns" [$inst getName] $floor]
    } else {
      lassign $best driver lowered delay
      set upper [[$driver findITerm A] getNet]
      set lower [[$driver findITerm X] getNet]
      foreach load [$lower getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $upper
      }
      puts [format "clock hand-off: %s removed (%.3f ns), %s from %.3f to about %.3f ns" \
        [$driver getName] $delay [$inst getName] $earliest $lowered]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $lower
      lappend changed_nets $upper
    }

    # Where no pad fits, the earliest register's own tree buffers and pads
    # take the next size, leaf first, never above a gate whose enable has
    # less than 0.2 ns, until that register comes below the limit. A pad
    # removed takes 0.10 to 0.15 ns, which in trial V3 of run r51 took the
    # earliest register 2 ps below the window, and a sg13g2_buf_2 pad one
    # size up takes a fraction of that.
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    for {set step 0} {$step < 6} {incr step} {
      set arrivals [register_arrivals_routed]
      lassign [lindex $arrivals 0] earliest inst iterm
      if {$earliest <= $early_limit} break
      set lowest ""
      foreach driver [clock_drivers $iterm] {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
          if {[get_property [get_pins [$driver getName]/GATE] slack_max] < 0.2} break
          continue
        }
        if {![regexp {^(clkbuf_|clk_pad_|clk_skew_pad_)} [$driver getName]]} break
        if {[dict exists $sizes $master]} {
          set lowest $driver
          break
        }
      }
      if {$lowest eq ""} {
        puts [format "clock hand-off: no tree buffer above %s to resize" [$inst getName]]
        break
      }
      set master [[$lowest getMaster] getName]
      $lowest swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
      puts [format "clock hand-off: %s from %s to %s, %s at %.3f ns" \
        [$lowest getName] $master [dict get $sizes $master] [$inst getName] $earliest]
    }
  }
  report_spread "early end trimmed" [register_arrivals_routed]
  return $changed_nets
}
