# Scan replacement, ahead of the power grid (scan_replace crashes on IHP once the grid exists)

source flow/settings.tcl
open_stage $build/2_floorplan.odb

scan_replace

# Every flop shifts under scan_en, as the clock gates' test enables already do.
# The chains themselves are stitched by location after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL"} continue
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $enable connect $scan_enable
  incr flops
}
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan: $flops scan flops, $plain flops left without scan"
if {$plain > 0} { error "scan: $plain flops were not replaced" }

save_stage $build/3_scan.odb
