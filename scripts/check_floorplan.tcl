# Floorplan and scan check of a placed database: outline, bank stacks, keep-outs, pins, chains, layers

source flow/settings.tcl
set odb $::env(CHECK_ODB)
read_db $odb
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  puts "check: applying $::env(CHECK_PATCH)"
  source $::env(CHECK_PATCH)
}
set util_max 0.65

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} { puts "pass $message" }
proc um {value} { return [expr {double($value) / $::dbu}] }

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set start [odb::dbDoubleProperty_find $block start_utilization]
if {$start eq "NULL"} {
  fail "no utilization recorded at first placement"
} elseif {abs([$start getValue] - 0.53) > 0.01} {
  fail [format "utilization at first placement %.3f, not 0.53" [$start getValue]]
} else {
  pass [format "utilization %.3f at first placement" [$start getValue]]
}
if {$utilization > $util_max} {
  fail [format "utilization %.3f now, above %.2f" $utilization $util_max]
} else {
  pass [format "utilization %.3f now" $utilization]
}
if {abs($aspect - 1.5) > 0.03} { fail [format "aspect ratio %.3f, not 1.5" $aspect] } else { pass [format "aspect ratio %.3f" $aspect] }

# macros by query
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {bank[^0-9.]{0,3}(\d)} $name -> bank]} { fail "no bank index in $name"; continue }
  if {[regexp {way[^0-9.]{0,3}(\d)} $name -> way]} {
    dict set macros way$bank$way $inst
  } else {
    dict set macros victim$bank $inst
  }
}
foreach bank {0 1} {
  foreach key [concat [lmap way {0 1 2 3 4 5} { string cat way$bank $way }] victim$bank] {
    if {![dict exists $macros $key]} { fail "macro $key not found" }
  }
}
if {[dict size $macros] != 14} {
  puts "check_floorplan: [dict size $macros] macros in $odb, 14 expected"
  exit 1
}

# stacks
# Each bank's six ways stand in a column at its die edge, bank 0 west and
# bank 1 east, as three pairs from the core's top: an R0 way over an MX way
# with a pin channel of about 100 um between their pin edges. The victim
# pointer stands R0 right under the pairs, at the logic region's end of its
# row. Each macro sits at the pin channel's end of its 37-row span, so two
# macros back to back may stand up to two rows apart. Places are derived
# from the core, the sites and the macro sizes.
proc box_of {key} { return [[dict get $::macros $key] getBBox] }
proc expect_orient {key orient} {
  set inst [dict get $::macros $key]
  if {[$inst getOrient] ne $orient} { fail "$key ([$inst getName]) is [$inst getOrient], $orient expected" }
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set channel_min [expr {90 * $dbu}]
set channel_max [expr {120 * $dbu}]
set stacks {}
set channels {}
set before $failures
foreach bank {0 1} {
  set x0 [[box_of way${bank}0] xMin]
  set x1 [[box_of way${bank}0] xMax]
  for {set way 1} {$way < 6} {incr way} {
    if {[[box_of way$bank$way] xMin] != $x0} { fail "way$bank$way is out of bank $bank's stack column" }
  }
  if {$bank == 0 && $x0 != [$core xMin]} {
    fail [format "bank 0's stack starts %.2f um east of the core's west edge" [um [expr {$x0 - [$core xMin]}]]]
  }
  if {$bank == 1 && ([$core xMax] - $x1 < 0 || [$core xMax] - $x1 >= $site_width)} {
    fail [format "bank 1's stack ends %.2f um from the core's east edge" [um [expr {[$core xMax] - $x1}]]]
  }
  set above [$core yMax]
  for {set pair 0} {$pair < 3} {incr pair} {
    set upper way$bank[expr {2 * $pair}]
    set lower way$bank[expr {2 * $pair + 1}]
    expect_orient $upper R0
    expect_orient $lower MX
    set gap [expr {$above - [[box_of $upper] yMax]}]
    if {$gap < 0 || $gap >= 2 * $row_height} { fail [format "%s stands %.2f um below its place" $upper [um $gap]] }
    set channel [expr {[[box_of $upper] yMin] - [[box_of $lower] yMax]}]
    if {$channel < $channel_min || $channel > $channel_max} {
      fail [format "pin channel of %.2f um between %s and %s" [um $channel] $upper $lower]
    }
    lappend channels [list $bank $pair $x0 [[box_of $lower] yMax] $x1 [[box_of $upper] yMin]]
    set above [[box_of $lower] yMin]
  }
  expect_orient victim$bank R0
  set victim [box_of victim$bank]
  set gap [expr {$above - [$victim yMax]}]
  if {$gap < 0 || $gap >= 2 * $row_height} { fail [format "victim$bank stands %.2f um below the pairs" [um $gap]] }
  set logic_end [expr {$bank ? [$victim xMin] - $x0 : $x1 - [$victim xMax]}]
  if {$logic_end < 0 || $logic_end >= $site_width} { fail "victim$bank is not at the logic region's end of its row" }
  dict set stacks $bank [list $x0 [$victim yMin] $x1 [[box_of way${bank}0] yMax]]
}
set west_bank [expr {[lindex [dict get $stacks 0] 0] < [lindex [dict get $stacks 1] 0] ? 0 : 1}]
set east_bank [expr {1 - $west_bank}]
if {$west_bank != 0} { fail "bank 0's stack is not west of bank 1's" }
set logic_x0 [lindex [dict get $stacks $west_bank] 2]
set logic_x1 [lindex [dict get $stacks $east_bank] 0]

dict for {key inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$key is off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % $site_width} { fail "$key is off the site grid" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$key lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$key is not fixed" }
}
set widths [lmap channel $channels { format %.2f [um [expr {[lindex $channel 5] - [lindex $channel 3]}]] }]
if {$failures == $before} { pass [format "bank stacks, logic region %.2f um wide, pin channels %s um" [um [expr {$logic_x1 - $logic_x0}]] [join [lsort -unique $widths] {, }]] }

# keep-outs: no cell within the halo, and a half-density strip on every pin edge
set halo_x [expr {21 * $site_width}]
set halo_y [expr {2 * $row_height}]
# A macro edge off the site grid gets its halo to the nearest site, since
# rows can only be cut there.
proc to_site {x} { return [expr {$::core_x0 + $::site_width * round(double($x - $::core_x0) / $::site_width)}] }
set core_x0 [$core xMin]
set keepouts {}
dict for {key inst} $macros {
  set box [$inst getBBox]
  lappend keepouts [list $key [to_site [expr {[$box xMin] - $halo_x}]] [expr {[$box yMin] - $halo_y}] \
    [to_site [expr {[$box xMax] + $halo_x}]] [expr {[$box yMax] + $halo_y}]]
}
# Rows must stay out of every keep-out; legalized cells are checked too, while
# global placement alone still leaves cells between rows.
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout key x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "row [$row getName] runs into the keep-out of $key"
      incr intruders
    }
  }
}
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout key x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 5} { fail "[$inst getName] stands in the keep-out of $key" }
      incr intruders
    }
  }
}
if {$intruders >= 5} { fail "$intruders rows or cells in macro keep-outs in all" }
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} { incr strips }
}
if {$strips < 14} { fail "$strips pin-edge strips, 14 expected" }
if {$intruders == 0 && $strips >= 14} { pass "keep-outs clear, $strips pin-edge strips" }

# supply shapes on Metal5
set straps {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} { fail "no $supply net"; continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "Metal5"} { lappend straps [list $supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal5"} continue
        lappend straps [list $supply [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
      }
    }
  }
}
if {![llength $straps]} { fail "no supply shape on Metal5" }

# pin sides
set die [$block getDieArea]
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { fail "no port $name"; return {} }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { fail "$name has no pin"; return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

# A west or east pin's wire runs on its own Metal5 track straight across its
# bank's stack, so no supply shape may come within the spacing that the
# layer's table gives it (0.24 um beside a strap) between the die edge and
# the stack's logic side.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bank {0 1} {
  lassign [dict get $stacks $bank] x0 - x1
  set span [expr {$bank == $west_bank ? [list [$die xMin] $x1] : [list $x0 [$die xMax]]}]
  set near {}
  foreach strap $straps {
    lassign $strap supply sx0 sy0 sx1 sy1
    if {$sx1 <= [lindex $span 0] || $sx0 >= [lindex $span 1]} continue
    set spacing [$metal5 findV55Spacing [expr {min($sx1 - $sx0, $sy1 - $sy0)}] [expr {$sx1 - $sx0}]]
    lappend near [list [expr {$sy0 - $spacing}] [expr {$sy1 + $spacing}] $supply $sx0]
  }
  dict set stack_straps $bank $near
}
proc track_blocked {bank y0 y1} {
  foreach strap [dict get $::stack_straps $bank] {
    lassign $strap low high supply x
    if {$high > $y0 && $low < $y1} {
      return [format "track at y %.2f um meets a %s shape at x %.2f um" [um [expr {($y0 + $y1) / 2}]] $supply [um $x]]
    }
  }
  return ""
}

set wrong 0
set blocked 0
set core_top {}
set lane_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $name] x0 y0 x1 y1 layer
  if {$x0 eq ""} continue
  if {[regexp {^(req|snp|ack)(\d)_} $name -> kind core]} {
    if {$x0 != [$die xMin] || $layer ne "Metal5"} {
      fail "$name is not on the west edge on Metal5"
      incr wrong
    }
    set blocker [track_blocked $west_bank $y0 $y1]
    if {$blocker ne ""} {
      if {$blocked < 5} { fail "$name's $blocker" }
      incr blocked
    }
    dict lappend core_top $core $y0
  } elseif {[regexp {^l2_res(\d)_} $name -> lane]} {
    if {$x1 != [$die xMax] || $layer ne "Metal5"} {
      fail "$name is not on the east edge on Metal5"
      incr wrong
    }
    set blocker [track_blocked $east_bank $y0 $y1]
    if {$blocker ne ""} {
      if {$blocked < 5} { fail "$name's $blocker" }
      incr blocked
    }
    dict lappend lane_top $lane $y0
  } elseif {$y0 != [$die yMin] || $layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "$name is not on the south edge on Metal2 to Metal5"
    incr wrong
  }
}
if {$blocked >= 5} { fail "$blocked west and east pins on tracks that meet a supply shape" }
for {set core 1} {$core < 4} {incr core} {
  if {![dict exists $core_top $core] || ![dict exists $core_top [expr {$core - 1}]]} {
    fail "core $core's pins missing"
    incr wrong
    continue
  }
  set above [tcl::mathfunc::min {*}[dict get $core_top [expr {$core - 1}]]]
  set here [tcl::mathfunc::max {*}[dict get $core_top $core]]
  if {$here >= $above} { fail "core $core's pins are not south of core [expr {$core - 1}]'s"; incr wrong }
}
if {![dict exists $lane_top 0] || ![dict exists $lane_top 1]} {
  fail "result lane pins missing"
  incr wrong
} elseif {[tcl::mathfunc::max {*}[dict get $lane_top 1]] >= [tcl::mathfunc::min {*}[dict get $lane_top 0]]} {
  fail "lane 1's pins are not south of lane 0's"
  incr wrong
}
lassign [pin_box clk] x0 y0 x1 y1 layer
if {$layer ne "Metal2" || $x0 < $logic_x0 || $x1 > $logic_x1} {
  fail "clk is not on Metal2 between the stacks"
  incr wrong
}
if {$wrong == 0 && $blocked == 0} {
  pass [format "pin sides and groups, west and east tracks clear of %d supply shapes" \
    [expr {[llength [dict get $stack_straps 0]] + [llength [dict get $stack_straps 1]]}]]
}

# scan chains
# Placement puts port and repair buffers on some chain nets, so the walk
# passes through buffers.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  foreach output [buffer_outputs $net] {
    set next [scan_next $output]
    if {$next ne ""} { return $next }
  }
  return ""
}
proc buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
  }
  return $outputs
}
proc drives {net target} {
  if {$net eq $target} { return 1 }
  foreach output [buffer_outputs $net] {
    if {[drives $output $target]} { return 1 }
  }
  return 0
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { dict set flops $inst 0 }
}
set unstitched 0
for {set chain 0} {$chain < 9} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set clocks {}
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {$next eq ""} break
    if {[dict get $flops $next]} { fail "chain $chain passes [$next getName] twice"; break }
    dict set flops $next 1
    dict set clocks [[[$next findITerm CLK] getNet] getName] 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0 || $net eq "NULL" || ![drives $net [$scan_out getNet]]} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    continue
  }
  if {[string match {*_sync.stage1_q*} [$last getName]]} { fail "chain $chain ends on a synchronizer's first stage" }
  puts "pass chain $chain: $length flops"
}
# Spare flops stand on no chain and are counted apart.
set spares 0
dict for {inst seen} $flops {
  if {$seen} continue
  if {[string match spare_* [$inst getName]]} { incr spares } else { incr unstitched }
}
if {$unstitched > 0} {
  fail "$unstitched scan flops are on no chain"
} else {
  pass "every scan flop on a chain but $spares spare flops"
}

# chain clock domains
set clock_of {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected [expr {$chain == 8 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set mixed 0
  while {$net ne "NULL"} {
    set next [scan_next $net]
    if {$next eq ""} break
    if {[clock_port [[$next findITerm CLK] getNet]] ne $expected} { incr mixed }
    set net [[$next findITerm Q] getNet]
  }
  if {$mixed} { fail "chain $chain holds $mixed flops off $expected" }
}

# bank registers out of the other bank's stack
# Only registers keep their RTL names after flat synthesis. A register of one
# bank must not stand in the other bank's stack span, its pin channels and
# the rows beside its victim pointer.
proc in_stack {bank x y} {
  lassign [dict get $::stacks $bank] x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}
set strays 0
foreach inst [$block getInsts] {
  if {![regexp {^g_bank\\?\[(\d)} [$inst getName] -> bank]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  lassign [$inst getLocation] x y
  if {[in_stack [expr {1 - $bank}] $x $y]} {
    if {$strays < 5} { puts "check: [$inst getName] stands in the other bank's stack" }
    incr strays
  }
}
set judge [expr {[info exists ::env(CHECK_CROSSINGS)] && $::env(CHECK_CROSSINGS)}]
if {!$strays} {
  pass "bank registers out of the other bank's stack"
} elseif {$judge} {
  fail "$strays bank registers in the other bank's stack"
} else {
  puts "check: $strays bank registers in the other bank's stack, not judged here"
}

# nets across the stacks
# Only Metal5 crosses a stack, and its free tracks belong to the west and
# east pins, so port nets aside no net may have pins both on a stack's die
# edge side and on its logic side. A net driven from inside one stack that
# reaches into the other connects one bank's pin channels with the other's.
# Both count as data crossings. A net driven from the logic region into both
# stacks, such as a shared register, branches there and is counted apart as
# shared, as are a bank's own buses to two or more of its pin channels, and
# clock, reset and scan nets. Scan data pins do not count.
proc reset_scan_kind {net} {
  if {[dict exists $::control_of $net]} { return [dict get $::control_of $net] }
  dict set ::control_of $net ""
  set kinds {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "RESET_B"} {
      dict set kinds reset 1
    } elseif {$pin eq "SCE"} {
      dict set kinds scan 1
    } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]] || [string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      set below [expr {$output eq "NULL" || [$output getNet] eq "NULL" ? "" : [reset_scan_kind [$output getNet]]}]
      if {$below eq ""} { dict set kinds data 1 } else { dict set kinds $below 1 }
    } else {
      dict set kinds data 1
    }
  }
  set kind [expr {[dict size $kinds] == 1 && ![dict exists $kinds data] ? [lindex [dict keys $kinds] 0] : ""}]
  dict set ::control_of $net $kind
  return $kind
}
proc channel_of {bank x y} {
  foreach channel $::channels {
    lassign $channel channel_bank pair x0 y0 x1 y1
    if {$channel_bank == $bank && $x >= $x0 && $x <= $x1 && $y >= $y0 - $::row_height && $y <= $y1 + $::row_height} {
      return $pair
    }
  }
  return ""
}
set control_of {}
set counts {}
set examples {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getBTerms]]} continue
  set points {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    if {![[$iterm getInst] isPlaced]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend points $x $y
    if {[$iterm isOutputSignal]} { set driver [list $x $y] }
  }
  if {[llength $points] < 4} continue

  set kind ""
  set stacks_reached {}
  set channels_reached {}
  foreach {x y} $points {
    foreach bank {0 1} {
      if {[in_stack $bank $x $y]} { dict set stacks_reached $bank 1 }
      set pair [channel_of $bank $x $y]
      if {$pair ne ""} { dict set channels_reached "$bank $pair" 1 }
    }
  }
  foreach bank {0 1} {
    lassign [dict get $stacks $bank] x0 - x1
    set outside 0
    set inside 0
    set west [expr {$bank == $west_bank}]
    foreach {x y} $points {
      if {$west ? $x < $x0 : $x > $x1} { set outside 1 }
      if {$west ? $x > $x1 : $x < $x0} { set inside 1 }
    }
    if {$outside && $inside} { set kind "across $bank" }
  }
  if {$kind eq "" && [dict size $stacks_reached] == 2} {
    set kind shared
    if {[llength $driver] && ([in_stack 0 {*}$driver] || [in_stack 1 {*}$driver])} { set kind "between" }
  }
  if {$kind eq "" && [dict size $channels_reached] >= 2} { set kind own }
  if {$kind eq ""} continue

  if {[clock_port $net] ne ""} {
    set kind clock
  } elseif {[reset_scan_kind $net] ne ""} {
    set kind [reset_scan_kind $net]
  }
  dict incr counts $kind
  if {[string match across* $kind] || $kind eq "between"} {
    set xs [lmap {x y} $points { set x }]
    lappend examples [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [$net getName] $kind]
  }
}
proc count {kind} { return [expr {[dict exists $::counts $kind] ? [dict get $::counts $kind] : 0}] }
set data_crossings [expr {[count "across 0"] + [count "across 1"] + [count between]}]
puts [format "check: nets at the stacks: %d across bank 0's, %d across bank 1's, %d from one stack into the other; %d shared, %d own pin channels, %d clock, %d reset, %d scan" \
  [count "across 0"] [count "across 1"] [count between] [count shared] [count own] [count clock] [count reset] [count scan]]
set shown [expr {[info exists ::env(CHECK_EXAMPLES)] ? $::env(CHECK_EXAMPLES) : 10}]
foreach example [lrange [lsort -integer -decreasing -index 0 $examples] 0 [expr {$shown - 1}]] {
  lassign $example extent name kind
  set what [expr {$kind eq "between" ? "from one stack into the other" : "across bank [lindex $kind 1]'s stack"}]
  puts [format "check: %s %s, %.0f um east to west" $name $what [um $extent]]
}
# The strays and the count are judged only where asked for
# (CHECK_CROSSINGS=1), since the rest of the check gates every landing.
if {!$data_crossings} {
  pass "no data net crosses a stack"
} elseif {$judge} {
  fail "$data_crossings data nets cross a stack"
} else {
  puts "check: $data_crossings data nets cross a stack, not judged here"
}

# routing layers
set settings [read [open flow/settings.tcl]]
if {![regexp -- {set_routing_layers -signal (\S+)-(\S+)} $settings -> low high] || $high ne "Metal5"} {
  fail "the flow's signal layers do not end on Metal5"
} else {
  pass "signal layers $low to $high"
}
set top_layers {}
foreach net [$block getNets] {
  set special [$net isSpecial]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer eq "TopMetal2"} { dict set top_layers [$net getName] 1 }
      if {!$special && $layer in {TopMetal1 TopMetal2}} { fail "signal net [$net getName] on $layer" }
    }
  }
}
if {[dict size $top_layers]} { fail "shapes on TopMetal2: [dict keys $top_layers]" } else { pass "nothing on TopMetal2" }
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} { fail "no $supply port"; continue }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
  }
  if {[dict keys $layers] ne "TopMetal1"} { fail "$supply pins on [dict keys $layers], TopMetal1 expected" }
}

if {$failures} {
  puts "check_floorplan: $failures failures in $odb"
  exit 1
}
puts "check_floorplan: $odb passes"
