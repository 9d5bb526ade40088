# Global placement, then scan stitching by location

source flow/settings.tcl
open_stage $build/4_pdn.odb
set_dont_use $dont_use

# utilization at first placement, kept for the floorplan check
set block [ord::get_db_block]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set start_utilization [expr {$used / ([$core dx] * double([$core dy]))}]
odb::dbDoubleProperty_create $block start_utilization $start_utilization
puts [format "place: utilization at first placement %.3f" $start_utilization]

# No unit regions
# The logic region between the stacks is placed freely. On the second
# floorplan, regions for the shared units and for each bank's cells made the
# shared units' own nets overflow global routing on 54,000 edges (run r19).

# stacks and pin channels, by query
# Ways are told apart by the generate indices in their names. Ways 2k and
# 2k+1 of a bank face pin channel k; the victim pointer faces the south band.
set dbu [$block getDbUnitsPerMicron]
set die_x1 [[$block getDieArea] xMax]
set logic_x0 0
set logic_x1 $die_x1
set channel_of {}
set channel_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  regexp {bank[^0-9.]{0,3}(\d)} [$inst getName] -> bank
  if {[regexp {way[^0-9.]{0,3}(\d)} [$inst getName] -> way]} {
    set channel [expr {$way / 2}]
  } else {
    set channel victim
  }
  dict set channel_of $inst $bank/$channel
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  dict lappend channel_edges $bank/$channel $edge
  if {$bank == 0} {
    set logic_x0 [expr {max($logic_x0, [$box xMax])}]
  } else {
    set logic_x1 [expr {min($logic_x1, [$box xMin])}]
  }
}

# one buffer per pin channel
# A net that reaches the ways of more than one pin channel, such as the
# broadcast read and write addresses, would run straight over the ways
# between, where Metal2 and Metal4 are blocked. Each channel's macro pins get
# a buffer of their own at the channel's mouth, held there during global
# placement, so the net branches in the logic region and runs into every
# channel along it. The clock is left to the tree.
set split_nets 0
set channel_buffers 0
set channel_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    dict lappend groups [dict get $channel_of $inst] "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match *_CLK [[$iterm getMTerm] getName]]} { set groups {} ; break }
  }
  if {[dict size $groups] < 2} continue
  dict for {key pins} $groups {
    lassign [split $key /] bank channel
    set edges [dict get $channel_edges $key]
    set y [expr {([tcl::mathfunc::min {*}$edges] + [tcl::mathfunc::max {*}$edges]) / 2.0 / $dbu}]
    if {$channel eq "victim"} { set y [expr {$y - 12.0}] }
    set x [expr {$bank == 0 ? $logic_x0 / double($dbu) - 20.0 : $logic_x1 / double($dbu) + 20.0}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap pin $pins { get_pins $pin }] -location [list $x $y] \
      -buffer_name channel_buffer -net_name channel_net]
    lappend channel_insts [sta::sta_to_db_inst $buffer]
    incr channel_buffers
  }
  incr split_nets
}
puts "place: $split_nets nets split at the pin channels' mouths, $channel_buffers buffers"

# The nets from the channel buffers are kept from buffer removal in every
# later repair, which took all the buffers out during timing-driven
# placement (run r22). Held on the buffers themselves, they stop the
# placement's repair from buffering the nets that feed them (RSZ-3006).
foreach inst $channel_insts {
  [[$inst getFirstOutput] getNet] setDoNotTouch 1
  $inst setPlacementStatus FIRM
}

# Tie cells of macro pins stay beside the pins that they tie.
set ties {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
      lappend ties $inst
      break
    }
  }
}

# Timing-driven placement keeps its repair_design buffers. The chains are
# stitched only afterwards, so their data pins weigh nothing here.
# West and east pins stand in for placement at the stacks' inner edges.
# Their wires cross the stacks on one Metal5 track whatever the placement,
# and at the die edge they would pull port logic into the pin channels.
set moved_pins {}
foreach bterm [$block getBTerms] {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  if {[$box xMin] <= 0} {
    set x $logic_x0
  } elseif {[$box xMax] >= $die_x1} {
    set x [expr {$logic_x1 - ([$box xMax] - [$box xMin])}]
  } else {
    continue
  }
  set saved [list $bterm [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
  lappend moved_pins $saved
  lassign $saved bterm layer x0 y0 x1 y1
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $x1 - $x0}] $y1
  $bpin setPlacementStatus PLACED
}

global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven
foreach inst [concat $ties $channel_insts] { $inst setPlacementStatus PLACED }

foreach saved $moved_pins {
  lassign $saved bterm layer x0 y0 x1 y1 status
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus $status
}
puts "place: [llength $moved_pins] pins placed at the stacks' inner edges during global placement"

source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# supplies of the buffers that timing-driven placement kept
global_connect

save_stage $build/5_gpl.odb
