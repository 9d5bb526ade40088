# Floorplan and scan check of a placed database: outline, macros, keep-outs, pins, chains, layers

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

# macros: bands, orientation, grid
set way_master RM_IHPSG13_2P_256x32_c2_bm_bist
set victim_master RM_IHPSG13_2P_256x16_c2_bm_bist
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  regexp {bank[^0-9.]{0,3}(\d)} $name -> bank
  if {[[$inst getMaster] getName] eq $victim_master} {
    set key "victim$bank"
  } else {
    regexp {way[^0-9.]{0,3}(\d)} $name -> way
    set key "way$bank$way"
  }
  dict set macros $key $inst
}
if {[dict size $macros] != 14} { fail "[dict size $macros] macros found, 14 expected" }

proc expect_orient {key orient} {
  set inst [dict get $::macros $key]
  if {[$inst getOrient] ne $orient} {
    fail "$key ([$inst getName]) is [$inst getOrient], $orient expected"
  }
}
foreach way {0 1 2} {
  expect_orient way0$way R0
  expect_orient way1$way R0
}
foreach way {3 4 5} {
  expect_orient way0$way MX
  expect_orient way1$way MX
}
expect_orient victim0 R0
expect_orient victim1 MX

proc bottom {key} { return [[[dict get $::macros $key] getBBox] yMin] }
set bands {way00 way03 victim0 victim1 way10 way13}
foreach upper [lrange $bands 0 end-1] lower [lrange $bands 1 end] {
  if {[bottom $upper] <= [bottom $lower]} { fail "$upper is not north of $lower" }
}
foreach row {{way00 way01 way02} {way03 way04 way05} {way10 way11 way12} {way13 way14 way15}} {
  set y [bottom [lindex $row 0]]
  set x -1
  foreach key $row {
    set box [[dict get $macros $key] getBBox]
    if {[$box yMin] != $y} { fail "$key is out of its row" }
    if {[$box xMin] <= $x} { fail "$key is not east of the way before it" }
    set x [$box xMin]
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {key inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$key is off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % $site_width} { fail "$key is off the site grid" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$key lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$key is not fixed" }
}
set west_gap [um [expr {[[[dict get $macros way00] getBBox] xMin] - [$core xMin]}]]
set east_gap [um [expr {[$core xMax] - [[[dict get $macros way02] getBBox] xMax]}]]
if {$west_gap < 80.0} { fail "west gap $west_gap um is under 80 um" }
if {$east_gap < 50.0} { fail "east gap $east_gap um is under 50 um" }
pass [format "macro bands and orientation, west gap %.1f um, east gap %.1f um" $west_gap $east_gap]

# keep-outs: no cell within the halo, and a half-density strip on every pin edge
set halo_x [expr {10 * $site_width}]
set halo_y [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set keepouts {}
dict for {key inst} $macros {
  set box [$inst getBBox]
  lappend keepouts [list $key [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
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
set inner0 [bottom way03]
set inner1_top [[[dict get $macros way10] getBBox] yMax]
set channel0 [list [[[dict get $macros way03] getBBox] yMax] [bottom way00]]
set channel1 [list [[[dict get $macros way13] getBBox] yMax] [bottom way10]]
set wrong 0
set core_top {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_box $name] x0 y0 x1 y1 layer
  if {$x0 eq ""} continue
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "$name is on $layer" }
  if {[regexp {^(req|snp|ack)(\d)_} $name -> kind core]} {
    if {$x0 != [$die xMin] || $y0 < $inner1_top || $y1 > $inner0} {
      fail "$name is not on the west edge beside the centre band"
      incr wrong
    }
    dict lappend core_top $core $y0
  } elseif {[regexp {^l2_res(\d)_} $name -> bank]} {
    lassign [expr {$bank ? $channel1 : $channel0}] low high
    if {$x1 != [$die xMax] || $y0 < $low || $y1 > $high} {
      fail "$name is not on the east edge beside bank $bank's channel"
      incr wrong
    }
  } else {
    if {$y0 != [$die yMin]} {
      fail "$name is not on the south edge"
      incr wrong
    }
  }
}
for {set core 1} {$core < 4} {incr core} {
  set above [tcl::mathfunc::min {*}[dict get $core_top [expr {$core - 1}]]]
  set here [tcl::mathfunc::max {*}[dict get $core_top $core]]
  if {$here >= $above} { fail "core $core's pins are not south of core [expr {$core - 1}]'s"; incr wrong }
}
lassign [pin_box clk] x0 y0 x1 y1
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(($x0 + $x1) / 2 - $middle) > 0.01 * [$die dx]} { fail "clk is not in the middle of the south edge"; incr wrong }
if {$wrong == 0} { pass "pin sides and groups" }

# scan chains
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
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    if {[dict get $flops $next]} { fail "chain $chain passes [$next getName] twice"; break }
    dict set flops $next 1
    dict set clocks [[[$next findITerm CLK] getNet] getName] 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0 || $net ne [$scan_out getNet]} {
    fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    continue
  }
  if {[string match {*_sync.stage1_q*} [$last getName]]} { fail "chain $chain ends on a synchronizer's first stage" }
  puts "pass chain $chain: $length flops"
}
dict for {inst seen} $flops { if {!$seen} { incr unstitched } }
if {$unstitched > 0} { fail "$unstitched scan flops are on no chain" } else { pass "every scan flop on a chain" }

# chain clock domains
set clock_of {}
for {set chain 0} {$chain < 9} {incr chain} {
  set expected [expr {$chain == 8 ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set mixed 0
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    if {[clock_port [[$next findITerm CLK] getNet]] ne $expected} { incr mixed }
    set net [[$next findITerm Q] getNet]
  }
  if {$mixed} { fail "chain $chain holds $mixed flops off $expected" }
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
