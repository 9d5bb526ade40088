# Floorplan: the frozen outline, bank stacks at the west and east edges, pins and tracks

source flow/settings.tcl
foreach lef $lefs { read_lef $lef }
read_verilog $build/synth.v
link_design zojila_sf
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Yosys buffers go before sizing, as ORFS does with REMOVE_ABC_BUFFERS.
remove_buffers

# area at first placement
# Scan replacement swaps every flop for its scan twin, and every tied pin gets
# a tie cell of its own, so the outline counts both already.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_tie* $name]} {
    set loads [expr {[llength [[[$inst getFirstOutput] getNet] getITerms]] - 1}]
    set area [expr {$area * max(1, $loads)}]
  }
  if {[dict exists $scan_twin $name]} {
    set twin [$db findMaster [dict get $scan_twin $name]]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site_width 0.48
set row_height 3.78

# The outline stays the one fixed at RTL freeze, where the synthesized area at
# 53% and 1.5:1 gave 417 rows of 4926 sites. Deriving it again after an RTL
# change moves the die (the mends of commit 3e5173b took 0.09% off it).
set core_rows 417
set core_sites 4926
set core_height [expr {$row_height * $core_rows}]
set core_width [expr {$site_width * $core_sites}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {2 * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks
# Metal1 to Metal5 on the cells' own grid; the platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros by query
# Ways and victim pointers are told apart by master, and bank and way by the
# generate indices in the instance path (g_bank[b] ... g_way[w]).
set way_master RM_IHPSG13_2P_256x32_c2_bm_bist
set victim_master RM_IHPSG13_2P_256x16_c2_bm_bist
set ways {}
set victims {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master ni [list $way_master $victim_master]} continue
  if {![regexp {bank[^0-9.]{0,3}(\d)} $name -> bank]} { error "floorplan: no bank index in $name" }
  if {$master eq $way_master} {
    if {![regexp {way[^0-9.]{0,3}(\d)} $name -> way]} { error "floorplan: no way index in $name" }
    if {[dict exists $ways $bank $way]} { error "floorplan: two macros for bank $bank way $way" }
    dict set ways $bank $way $inst
  } else {
    if {[dict exists $victims $bank]} { error "floorplan: two victim pointers in bank $bank" }
    dict set victims $bank $inst
  }
}
foreach bank {0 1} {
  for {set way 0} {$way < 6} {incr way} {
    if {![dict exists $ways $bank $way]} { error "floorplan: bank $bank way $way not found" }
  }
  if {![dict exists $victims $bank]} { error "floorplan: bank $bank victim pointer not found" }
}

# stacks
# Each bank's six ways stand in a stack at its die edge, bank 0 west and bank
# 1 east, as three pairs: an R0 way above an MX way, so that both pin edges
# face the pin channel between them, which opens toward the logic. The victim
# pointer has a row of its own under the pairs, at the logic's end, and the
# rows left under each stack join the logic region as a south band.
set way_width [um [[$db findMaster $way_master] getWidth]]
set macro_height [um [[$db findMaster $way_master] getHeight]]
set victim_width [um [[$db findMaster $victim_master] getWidth]]
set row_rows [expr {int(ceil($macro_height / $row_height))}]
set row_span [expr {$row_rows * $row_height}]
set pin_channel [expr {27 * $row_height}]
set pair_span [expr {2 * $row_span + $pin_channel}]

set core_x $margin_x
set core_y $margin_y
set core_top [expr {$core_y + $core_height}]
set stack_x [dict create 0 $core_x 1 [expr {$core_x + $site_width * floor(($core_width - $way_width) / $site_width)}]]
set victim_y [expr {$core_top - 3 * $pair_span - $row_span}]
set south_band [expr {$victim_y - $core_y}]
set logic_x0 [expr {[dict get $stack_x 0] + $way_width}]
set logic_x1 [dict get $stack_x 1]
puts [format "floorplan: stacks at %.2f and %.2f um, logic region %.2f um wide, pin channels %.2f um, south bands %.2f um" \
  [dict get $stack_x 0] [dict get $stack_x 1] [expr {$logic_x1 - $logic_x0}] $pin_channel $south_band]

proc place_on_grid {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set grid_x [expr {$::core_x + $::site_width * round(($x - $::core_x) / $::site_width)}]
  $inst setLocation [expr {[dbu $grid_x] - [$box xMin]}] [expr {[dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Each way stands at the pin channel's end of its row span.
set top_offset [expr {$row_span - $macro_height}]
foreach bank {0 1} {
  set x [dict get $stack_x $bank]
  for {set pair 0} {$pair < 3} {incr pair} {
    set pair_top [expr {$core_top - $pair * $pair_span}]
    place_on_grid [dict get $ways $bank [expr {2 * $pair}]] $x [expr {$pair_top - $row_span}] R0
    place_on_grid [dict get $ways $bank [expr {2 * $pair + 1}]] $x [expr {$pair_top - $pair_span + $top_offset}] MX
  }
  if {$bank == 0} {
    set x [expr {$logic_x0 - $victim_width}]
  }
  place_on_grid [dict get $victims $bank] $x $victim_y R0
}

# keep-outs
# Rows are cut under every macro and a halo around it. Along each pin edge a
# strip at half density keeps room for the delay cells that the macro
# inputs' hold needs and for the ECO.
set halo_x [expr {21 * $site_width}]
set halo_y [expr {2 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set eco_strip [expr {4 * $row_height}]
set all_macros [concat [dict values [dict get $ways 0]] [dict values [dict get $ways 1]] [dict values $victims]]
foreach inst $all_macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[um [$box yMin]] - $halo_y}]
    set y0 [expr {$y1 - $eco_strip}]
  } else {
    set y0 [expr {[um [$box yMax]] + $halo_y}]
    set y1 [expr {$y0 + $eco_strip}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
}

# pins
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
proc pin_at {name layer x y} {
  if {$layer eq "Metal2"} { set size {0.28 0.8} } else { set size {0.8 0.28} }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Metal5 tracks across a stack
# Over a macro the grid runs a VSS strap 3 um and a VDD strap 11 um above
# the macro's lower edge and every 16 um after, each 2 um wide (power grid
# script), and between the macros every rail has a via stack to TopMetal1.
# A west or east pin sits on a Metal5 track that misses all of them, so its
# wire crosses the stack straight, 700 um on one track.
set track 0.42
proc stack_tracks {bank y0 y1} {
  set macros [concat [dict values [dict get $::ways $bank]] [list [dict get $::victims $bank]]]
  set tracks {}
  set last -1e9
  for {set y [expr {$::track * ceil($y0 / $::track)}]} {$y <= $y1} {set y [expr {$y + $::track}]} {
    set clear 1
    set full_width 0
    foreach inst $macros {
      set box [$inst getBBox]
      set bottom [um [$box yMin]]
      set top [um [$box yMax]]
      if {$y < $bottom - 0.6 || $y > $top + 0.6} continue
      if {[[$inst getMaster] getName] eq $::way_master} { set full_width 1 }
      set offset [expr {fmod($y - $bottom + 32.0, 16.0)}]
      foreach strap {3.0 11.0} {
        if {$offset > $strap - 0.6 && $offset < $strap + 2.6} { set clear 0 }
      }
    }
    # Rows stand beside the narrower victim pointer, so its row has rails too.
    if {!$full_width} {
      set rail [expr {fmod($y - $::core_y + 100 * $::row_height, $::row_height)}]
      if {$rail < 0.7 || $rail > $::row_height - 0.7} { set clear 0 }
    }
    if {$clear && $y - $last >= 0.84 - 1e-6} {
      lappend tracks $y
      set last $y
    }
  }
  return $tracks
}

# Spread a list of pins evenly over the free tracks of a span, from its top.
proc place_across_stack {pins bank side_x y0 y1} {
  set tracks [lreverse [stack_tracks $bank $y0 $y1]]
  set count [llength $pins]
  if {[llength $tracks] < $count} { error "floorplan: [llength $tracks] free Metal5 tracks for $count pins" }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach pin $pins {
    pin_at $pin Metal5 $side_x [lindex $tracks [expr {int($index * $step)}]]
    incr index
  }
}

# West: the four cores, core 0 to the north, over about 960 um centred on the
# middle of the logic region, where the ingress queues stand.
proc core_pins {core} {
  return [concat req${core}_valid req${core}_ready [bus req${core}_addr 27] [bus req${core}_opcode 3] \
    [bus req${core}_id 4] snp${core}_valid snp${core}_ready [bus snp${core}_addr 27] \
    [bus snp${core}_type 2] [bus snp${core}_tag 6] ack${core}_valid [bus ack${core}_tag 6]]
}
set middle_y [expr {$core_y + $core_height / 2}]
set west_pins [concat [core_pins 0] [core_pins 1] [core_pins 2] [core_pins 3]]
place_across_stack $west_pins 0 0 [expr {$middle_y - 480.0}] [expr {$middle_y + 480.0}]

# East: result lane 0 above lane 1, over about 300 um at the same height.
set east_pins {}
foreach bank {0 1} {
  set lane l2_res$bank
  set east_pins [concat $east_pins ${lane}_valid ${lane}_ready [bus ${lane}_addr 27] [bus ${lane}_snoop 4] [bus ${lane}_id 6] ${lane}_release]
}
place_across_stack $east_pins 1 $die_x1 [expr {$middle_y - 150.0}] [expr {$middle_y + 150.0}]

# South: clk at the middle of the edge, below the trunk; resets, test and
# chain inputs west of it, the ring and the chain outputs east of it.
set clock_x [expr {$core_x + $site_width * round($core_width / 2 / $site_width)}]
set south_west [concat [bus scan_in 9] scan_en test_mode rst_n]
set south_east [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8] [bus scan_out 9]]
set south_pitch [expr {$site_width * 20}]
pin_at clk Metal2 $clock_x 0
set x $clock_x
foreach pin [lreverse $south_west] {
  set x [expr {$x - $south_pitch}]
  pin_at $pin Metal2 $x 0
}
set x $clock_x
foreach pin $south_east {
  set x [expr {$x + $south_pitch}]
  pin_at $pin Metal2 $x 0
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
}

# tie cells beside their loads, now that the macros stand
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

save_stage $build/2_floorplan.odb
