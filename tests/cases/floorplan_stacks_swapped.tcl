# Bad floorplan: the two banks' stacks swapped, each macro in the place of
# its twin in the other bank, with the cells where they are. Each bank's
# way slices then stand in the other bank's pin channels, and the count of
# nets across the stacks must fail.
set block [ord::get_db_block]
set places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set twin [regsub {bank([^0-9.]{0,3})([01])} [$inst getName] {bank\1X}]
  dict set places $twin [$inst getName] [list [$inst getOrient] [$box xMin] [$box yMin]]
}
dict for {twin pair} $places {
  if {[dict size $pair] != 2} { error "floorplan_stacks_swapped: no twin for $twin" }
  lassign [dict keys $pair] first second
  foreach {name other} [list $first $second $second $first] {
    lassign [dict get $pair $other] orient x y
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
    $inst setPlacementStatus FIRM
  }
}
