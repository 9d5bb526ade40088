# Read-back of the three timing models, corner against corner

set out $::env(VIEW_OUT)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# {pin {direction D arcs {{type related} rise_value}}}, first rise value of each arc
# The writer puts one attribute a line, so a line scan finds every arc.
proc read_model {file} {
  set pins {}
  set pin ""
  set table ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set pins $pin arcs {}
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set pins $pin direction $direction
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set table ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|rise_constraint)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {values\("([-0-9.eE]+)} $line -> value]} {
      dict set pins $pin arcs [list $type $related] $value
      set table ""
    }
  }
  close $channel
  return $pins
}

proc arc {model pin type {related ""}} {
  if {![dict exists $model $pin arcs [list $type $related]]} { return "" }
  return [dict get $model $pin arcs [list $type $related]]
}

set failures 0
proc fail {message} {
  puts "FAIL views: $message"
  incr ::failures
}

# each corner alone
set models {}
set untimed {}
foreach corner $corners {
  set lib $out/zojila_sf_$corner.lib
  if {![file exists $lib] || [file size $lib] == 0} { error "views: $lib is missing or empty" }
  read_liberty $lib
  if {[sta::find_liberty_cell zojila_sf] eq "NULL"} { error "views: $lib holds no cell zojila_sf" }
  set model [read_model $lib]
  dict set models $corner $model

  foreach clock {clk ring_clk} {
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {[arc $model $clock $type] eq ""} { fail "$corner $clock has no $type" }
    }
  }
  set counts {setup_rising 0 hold_rising 0 rising_edge 0}
  dict for {pin attributes} $model {
    if {$pin in {clk ring_clk}} continue
    set types [lsort -unique [lmap key [dict keys [dict get $attributes arcs]] { lindex $key 0 }]]
    switch [dict get $attributes direction] {
      input { set expected {setup_rising hold_rising} }
      output { set expected {rising_edge} }
      default { continue }
    }
    foreach type $expected {
      if {$type in $types} {
        dict incr counts $type
      } else {
        dict lappend untimed $corner "$pin:[string map {_rising {} rising_edge clock-to-output} $type]"
      }
    }
  }
  puts [format "views: %s clk tree %.3f to %.3f ns, ring_clk tree %.3f to %.3f ns, %d setup, %d hold, %d clock-to-output arcs" \
    $corner [arc $model clk min_clock_tree_path] [arc $model clk max_clock_tree_path] \
    [arc $model ring_clk min_clock_tree_path] [arc $model ring_clk max_clock_tree_path] \
    [dict get $counts setup_rising] [dict get $counts hold_rising] [dict get $counts rising_edge]]
  dict for {type count} $counts {
    if {$count == 0} { fail "$corner has no $type arc" }
  }
}

# The same pins go untimed at every corner: those that the functional mode
# holds constant, and the resets' hold, which the constraints waive.
set reference [expr {[dict exists $untimed slow_1p08V_125C] ? [dict get $untimed slow_1p08V_125C] : {}}]
puts "views: without arcs: [join $reference {, }]"
foreach corner $corners {
  set other [expr {[dict exists $untimed $corner] ? [dict get $untimed $corner] : {}}]
  if {$other ne $reference} { fail "$corner leaves other pins untimed than the slow corner" }
}

# corner order
# A model that got another corner's delays shows here: every clock-to-output
# delay and the clock tree must fall clearly from slow through typical to fast.
set slow [dict get $models slow_1p08V_125C]
set typ [dict get $models typ_1p20V_25C]
set fast [dict get $models fast_1p32V_m40C]
set compared 0
dict for {pin attributes} $slow {
  dict for {key slow_value} [dict get $attributes arcs] {
    lassign $key type related
    if {$type ni {rising_edge max_clock_tree_path}} continue
    set typ_value [arc $typ $pin $type $related]
    set fast_value [arc $fast $pin $type $related]
    if {$typ_value eq "" || $fast_value eq ""} {
      fail "$pin $type from $related is missing at typical or fast"
    } elseif {!($fast_value < 0.9 * $typ_value && $typ_value < 0.9 * $slow_value)} {
      fail "$pin $type: slow $slow_value, typical $typ_value, fast $fast_value ns"
    }
    incr compared
  }
}
puts "views: $compared clock-to-output and clock tree delays fall from slow to fast"

# hand-off clock
# The chip balances the core cluster and the L2 controller to release 1.1's
# clk tree arcs without top-level delay, so every later model keeps its
# earliest and latest arc within the tolerance of those at each corner.
set handoff [expr {[info exists ::env(VIEW_CLK_HANDOFF)] ? $::env(VIEW_CLK_HANDOFF) : ""}]
foreach {corner earliest latest} $handoff {
  set tolerance $::env(VIEW_CLK_TOLERANCE)
  set model [dict get $models $corner]
  foreach type {min_clock_tree_path max_clock_tree_path} reference [list $earliest $latest] {
    set value [arc $model clk $type]
    set offset [expr {$value - $reference}]
    puts [format "views: %s clk %s %.3f ns, release 1.1 %.3f ns, %+.3f ns" $corner $type $value $reference $offset]
    if {abs($offset) > $tolerance} { fail [format "%s clk %s moved %+.3f ns from release 1.1, over %.3f ns" $corner $type $offset $tolerance] }
  }
}

# figures for the integration notes
foreach pin {req0_ready snp0_valid snp0_addr[0] l2_res0_valid l2_res1_addr[0] ring_out_valid scan_out[0]} {
  set related [expr {[string match ring_* $pin] ? "ring_clk" : "clk"}]
  puts [format "views: %-16s clock-to-output at 1 fF, slow %.3f, typical %.3f, fast %.3f ns" $pin \
    [arc $slow $pin rising_edge $related] [arc $typ $pin rising_edge $related] [arc $fast $pin rising_edge $related]]
}

if {$failures > 0} { error "views: $failures faults in the timing models" }
