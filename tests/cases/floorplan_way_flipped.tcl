# Bad floorplan: bank 0 way 3 turned to R0, so its pins face the back of way 4
# instead of its pin channel. check_floorplan must reject it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank[^0-9.]{0,3}0.*way[^0-9.]{0,3}3} [$inst getName]]} { set way $inst }
}
set box [$way getBBox]
set x [$box xMin]
set y [$box yMin]
$way setPlacementStatus PLACED
$way setOrient R0
$way setLocation 0 0
set origin [$way getBBox]
$way setLocation [expr {$x - [$origin xMin]}] [expr {$y - [$origin yMin]}]
$way setPlacementStatus FIRM
