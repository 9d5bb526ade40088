# Spare cell groups for metal-only changes, placed after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# group content
# Two rows of one group: the scan flop and both tie cells below, the gates
# above. Every input is tied low except the flop's reset, tied high, so that
# a spare flop is an ordinary clocked register that holds zero. Spare flops
# stand on no scan chain: a chained flop's scan nets are ordinary logic that
# the repairs and the ECO buffer, and a held flop stops them.
set spare_gates {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_2
}
set spare_lower {flop sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo sg13g2_tielo}
set site_width 0.48
set row_height 3.78
set group_width 0.0
foreach {name master} $spare_gates {
  set group_width [expr {$group_width + [um [[[ord::get_db] findMaster $master] getWidth]]}]
}
set group_height [expr {2 * $row_height}]
set reach 100.0

# places a group may not take
# The macros with their halo and the placement blockages along their pin
# edges. Groups keep 4 um apart for the wiring into them.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[um [$box xMin]] - 12.0}] [expr {[um [$box yMin]] - 12.0}] \
    [expr {[um [$box xMax]] + 12.0}] [expr {[um [$box yMax]] + 12.0}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# free place near a point
# Candidates step by 4.8 um across and one row up or down, within about
# 50 um. Within 30 um the place with the least logic under it at global
# placement is taken, so that legalization moves little logic aside. Groups
# on the nearest free place moved the issue loop's clock enough that the
# route stage could not trim its late end (run r49, build A).
set offsets {}
for {set row -13} {$row <= 13} {incr row} {
  for {set step -10} {$step <= 10} {incr step} {
    set dx [expr {$step * 4.8}]
    set dy [expr {$row * $row_height}]
    lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
  }
}
set offsets [lsort -real -index 0 $offsets]
set groups {}
proc occupied {x0 y0 x1 y1} {
  set area 0.0
  for {set bx [expr {int($x0 / 5.0)}]} {$bx <= int($x1 / 5.0)} {incr bx} {
    for {set by [expr {int($y0 / 5.0)}]} {$by <= int($y1 / 5.0)} {incr by} {
      if {[dict exists $::occupancy [list $bx $by]]} { set area [expr {$area + [dict get $::occupancy [list $bx $by]]}] }
    }
  }
  return $area
}
proc free_place {x y} {
  set x0 [expr {$::core_x0 + $::site_width * round(($x - $::group_width / 2 - $::core_x0) / $::site_width)}]
  set y0 [expr {$::core_y0 + $::row_height * round(($y - $::group_height / 2 - $::core_y0) / $::row_height)}]
  set best ""
  foreach offset $::offsets {
    lassign $offset distance dx dy
    set gx0 [expr {$x0 + $dx}]
    set gy0 [expr {$y0 + $dy}]
    set gx1 [expr {$gx0 + $::group_width}]
    set gy1 [expr {$gy0 + $::group_height}]
    if {$gx0 < $::core_x0 || $gy0 < $::core_y0 || $gx1 > $::core_x1 || $gy1 > $::core_y1} continue
    if {[overlaps $gx0 $gy0 $gx1 $gy1 $::keepouts]} continue
    set taken {}
    foreach group $::groups {
      lassign $group other_x0 other_y0
      lappend taken [list [expr {$other_x0 - 4.0}] [expr {$other_y0 - 4.0}] \
        [expr {$other_x0 + $::group_width + 4.0}] [expr {$other_y0 + $::group_height + 4.0}]]
    }
    if {[overlaps $gx0 $gy0 $gx1 $gy1 $taken]} continue
    if {$distance > 30.0} {
      if {$best ne ""} break
      return [list $gx0 $gy0]
    }
    set area [occupied $gx0 $gy0 $gx1 $gy1]
    if {$best eq "" || $area < [lindex $best 0]} { set best [list $area $gx0 $gy0] }
  }
  if {$best ne ""} { return [lrange $best 1 2] }
  return ""
}

# logic cells, binned by 100 um for the coverage search
# Global placement leaves some cells over a macro or a keep-out, where
# legalization will take them to the nearest free place. They count at the
# nearest point outside every keep-out, straight across or up or down.
proc outside {x y} {
  for {set distance 0.0} {$distance < 1000.0} {set distance [expr {$distance + 2.0}]} {
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1} {
      set px [expr {$x + $dx * $distance}]
      set py [expr {$y + $dy * $distance}]
      if {![overlaps $px $py $px $py $::keepouts]} { return [list $px $py] }
    }
  }
  return [list $x $y]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend cells [list {*}[outside $x $y] $inst]
}
set occupancy {}
foreach cell $cells {
  lassign $cell x y inst
  set master [$inst getMaster]
  dict incr occupancy [list [expr {int($x / 5.0)}] [expr {int($y / 5.0)}]] \
    [expr {int([um [$master getWidth]] * [um [$master getHeight]])}]
}
set covered [lrepeat [llength $cells] 0]
set bins {}
set index 0
foreach cell $cells {
  lassign $cell x y
  dict lappend bins [list [expr {int($x / $reach)}] [expr {int($y / $reach)}]] $index
  incr index
}
proc near_cells {x y} {
  set found {}
  set bx [expr {int($x / $::reach)}]
  set by [expr {int($y / $::reach)}]
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set key [list [expr {$bx + $i}] [expr {$by + $j}]]
      if {![dict exists $::bins $key]} continue
      foreach index [dict get $::bins $key] {
        lassign [lindex $::cells $index] cx cy
        if {hypot($cx - $x, $cy - $y) <= $::reach} { lappend found $index }
      }
    }
  }
  return $found
}

proc add_group {x y reason} {
  set place [free_place $x $y]
  if {$place eq ""} {
    puts [format "spares: no free place near (%.1f, %.1f) for %s" $x $y $reason]
    return 0
  }
  lassign $place x0 y0
  lappend ::groups [list $x0 $y0 $reason]
  set centre_x [expr {$x0 + $::group_width / 2}]
  set centre_y [expr {$y0 + $::group_height / 2}]
  foreach index [near_cells $centre_x $centre_y] { lset ::covered $index 1 }
  return 1
}

# median point of a list of {x y ...}
proc median_point {points} {
  set xs [lsort -real [lmap point $points { lindex $point 0 }]]
  set ys [lsort -real [lmap point $points { lindex $point 1 }]]
  set middle [expr {[llength $points] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# points split into parts of equal count across their longer side
proc bisect {points parts} {
  if {$parts <= 1} { return [list [median_point $points]] }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first_parts [expr {$parts / 2}]
  set split [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first_parts] \
    [bisect [lrange $sorted $split end] [expr {$parts - $first_parts}]]]
}

# control logic first
# Each control unit gets a group for every 250 of its registers, at the
# medians of its registers split into that many parts. The issue loop's
# queue gates sit among the ingress registers and are counted with them.
set unit_pattern {^(g_core\\\[\d\\\]\.u_ingress|g_bank\\\[\d\\\]\.u_bank\.u_tracker|g_snoop\\\[\d\\\]\.u_snoop_out|g_bank\\\[\d\\\]\.u_bank\.u_result|u_regs|u_ring_node|u_frame)\.}
set unit_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {![regexp $unit_pattern [$inst getName] -> unit]} continue
  set box [$inst getBBox]
  dict lappend unit_registers $unit [list [um [$box xMin]] [um [$box yMin]]]
}
foreach unit [lsort [dict keys $unit_registers]] {
  set points [dict get $unit_registers $unit]
  set parts [expr {int(ceil([llength $points] / 250.0))}]
  set added 0
  foreach point [bisect $points $parts] {
    incr added [add_group {*}$point $unit]
  }
  puts "spares: $unit, [llength $points] registers, $added groups"
}
set control_groups [llength $groups]

# coverage of the rest
# A hexagonal lattice of 100 um reach (173 um across, 150 um up). At each
# lattice point the cells still uncovered within reach get a group at their
# median.
set lattice_rows [expr {int(ceil(($core_y1 - $core_y0) / 150.0)) + 1}]
set lattice_columns [expr {int(ceil(($core_x1 - $core_x0) / 173.2)) + 1}]
for {set row 0} {$row < $lattice_rows} {incr row} {
  for {set column 0} {$column < $lattice_columns} {incr column} {
    set x [expr {$core_x0 + $column * 173.2 + ($row % 2) * 86.6}]
    set y [expr {$core_y0 + $row * 150.0}]
    set open {}
    foreach index [near_cells $x $y] {
      if {![lindex $covered $index]} { lappend open [lindex $cells $index] }
    }
    if {[llength $open]} { add_group {*}[median_point $open] lattice }
  }
}

set lattice_groups [expr {[llength $groups] - $control_groups}]
puts "spares: $lattice_groups lattice groups"

# any cell still out of reach gets a group of its own
set index 0
foreach cell $cells {
  if {![lindex $covered $index]} {
    lassign $cell x y
    add_group $x $y "[[lindex $cell 2] getName]"
  }
  incr index
}
set uncovered [llength [lsearch -all -exact $covered 0]]

# groups
set clock [[$block findBTerm clk] getNet]
set spare_insts {}
set spare_area 0.0
set group_index 0
proc row_orient {y} {
  foreach row $::rows_by_y {
    lassign $row row_y orient
    if {abs($row_y - $y) < 0.01} { return $orient }
  }
  error "spares: no row at y $y"
}
set rows_by_y {}
foreach row [$block getRows] {
  lappend rows_by_y [list [um [lindex [$row getOrigin] 1]] [$row getOrient]]
}
proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setOrient [row_orient $y]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  lappend ::spare_insts $inst
  set ::spare_area [expr {$::spare_area + [um [[$inst getMaster] getWidth]] * $::row_height}]
  return $inst
}
foreach group $groups {
  lassign $group x0 y0
  set prefix spare_$group_index
  set high [odb::dbNet_create $block ${prefix}_high]
  set low [odb::dbNet_create $block ${prefix}_low]

  set x $x0
  foreach {name master} $spare_lower {
    set inst [spare_cell ${prefix}_$name $master $x $y0]
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
  }
  [[$block findInst ${prefix}_tiehi] findITerm L_HI] connect $high
  [[$block findInst ${prefix}_tielo] findITerm L_LO] connect $low
  set flop [$block findInst ${prefix}_flop]
  foreach pin {D SCD SCE} { [$flop findITerm $pin] connect $low }
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm CLK] connect $clock

  set x $x0
  set y [expr {$y0 + $row_height}]
  foreach {name master} $spare_gates {
    set inst [spare_cell ${prefix}_$name $master $x $y]
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
  }

  # Repairs never buffer or resize what ties a spare.
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr group_index
}

# The gates and ties are held from here on, the flops only after the clock
# tree, since the tree builder cannot connect a held sink (ODB-0370).
foreach inst $spare_insts {
  if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
}

set cell_area 0.0
foreach cell $cells {
  set master [[lindex $cell 2] getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spares: %d groups (%d at control logic), %d cells, %.0f um2, %.2f%% of the logic's %.0f um2" \
  [llength $groups] $control_groups [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$uncovered} { error "spares: $uncovered logic cells have no group within $reach um" }
puts "spares: every logic cell has a group within $reach um"
