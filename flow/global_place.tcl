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

# Timing-driven placement keeps its repair_design buffers. The chains are
# stitched only afterwards, so their data pins weigh nothing here.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

source flow/scan_stitch.tcl

# supplies of the buffers that timing-driven placement kept
global_connect

save_stage $build/5_gpl.odb
