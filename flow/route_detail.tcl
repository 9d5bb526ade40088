# Filler cells and detailed routing on the signal layers that open_stage sets, Metal2 to Metal5

source flow/settings.tcl
set ::clock_tree_built 1
open_stage $build/9_grt.odb
file mkdir $build/reports

# Fillers go in before routing, so that the router sees the final rows. The
# kit's decap cells are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antenna diodes need free sites, so the fillers come out for each round of
# repair and go back before the router runs again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/10_route_antennas.rpt

save_stage $build/10_route.odb
