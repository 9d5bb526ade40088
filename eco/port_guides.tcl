# Straight guides for the stack ports

# The global router counts about 2 Metal5 tracks per gcell row over the
# SRAMs, where about 10 are free. It halves Metal5 wherever an SRAM's Metal4
# obstruction crosses a gcell edge, since TopVia1's pad makes Metal5 a
# transition layer, and the grid straps and the 15% adjustment take most of
# the rest. With about 2.4 west ports to a row, a third of the port nets were
# sent round through the pin channels (run r29), up to 1,434 um for a 739 um
# crossing. Each port sits on a free Metal5 track, so a port net that is about
# to be routed gets a guide along its pin's gcell row to its loads, and short
# guides down to Metal1 at each load.
proc gcell_rect {x0 y0 x1 y1} {
  upvar gcell gcell last_column last_column last_row last_row die_x1 die_x1 die_y1 die_y1
  set right [expr {$x1 >= $last_column ? $die_x1 : ($x1 + 1) * $gcell}]
  set top [expr {$y1 >= $last_row ? $die_y1 : ($y1 + 1) * $gcell}]
  return [odb::new_Rect [expr {$x0 * $gcell}] [expr {$y0 * $gcell}] $right $top]
}

proc straighten_port_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set gcell [lindex [$grid getGridPatternX 0] 2]
  set die_x1 [[$block getDieArea] xMax]
  set die_y1 [[$block getDieArea] yMax]
  set last_column [expr {[llength [$grid getGridX]] - 1}]
  set last_row [expr {[llength [$grid getGridY]] - 1}]
  set layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "Metal5"} continue
    if {[$box xMin] > 0 && [$box xMax] < $die_x1} continue
    set row [expr {min(([$box yMin] + [$box yMax]) / 2 / $gcell, $last_row)}]
    set pin_column [expr {min(([$box xMin] + [$box xMax]) / 2 / $gcell, $last_column)}]
    set guides {}
    set first $pin_column
    set last $pin_column
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set column [expr {min($x / $gcell, $last_column)}]
      set load_row [expr {min($y / $gcell, $last_row)}]
      set first [expr {min($first, $column)}]
      set last [expr {max($last, $column)}]
      lappend guides [list 3 3 $column [expr {min($row, $load_row)}] $column [expr {max($row, $load_row)}] 0]
      lappend guides [list 3 4 $column $row $column $row 0]
      lappend guides [list 3 2 $column $load_row $column $load_row 0]
      for {set level 2} {$level >= 0} {incr level -1} {
        lappend guides [list $level [expr {$level == 0 ? 1 : $level - 1}] $column $load_row $column $load_row [expr {$level == 0}]]
        lappend guides [list $level $level $column $load_row $column $load_row [expr {$level == 0}]]
      }
    }
    $net clearGuides
    set pin_guide [odb::dbGuide_create $net [lindex $layers 4] [lindex $layers 3] [gcell_rect $pin_column $row $pin_column $row] 0]
    $pin_guide setIsConnectedToTerm 1
    odb::dbGuide_create $net [lindex $layers 4] [lindex $layers 4] [gcell_rect $first $row $last $row] 0
    foreach guide [lsort -unique $guides] {
      lassign $guide level via_level x0 y0 x1 y1 on_pin
      set created [odb::dbGuide_create $net [lindex $layers $level] [lindex $layers $via_level] [gcell_rect $x0 $y0 $x1 $y1] 0]
      if {$on_pin} { $created setIsConnectedToTerm 1 }
    }
    incr count
  }
  puts "port guides: $count port nets along their rows"
}
