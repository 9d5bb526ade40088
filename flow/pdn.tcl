# Power grid: Metal1 rails, Metal5 straps over the macros, TopMetal1 straps as the block's supply pins

source flow/settings.tcl
open_stage $build/3_scan.odb

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails meet the TopMetal1 straps through via stacks; nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 columns. East-west
# Metal5 straps every 16 um cross both the VDD! (lower) and VDDARRAY! (upper)
# parts of each column and climb to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 6.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} { error "pdn: $unconnected supply pins are not connected" }
# Cells are not placed yet, so only the grid and the macros are checked here.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build/logs/4_pdn_$net.rpt} message]} {
    error "pdn: $net fails check_power_grid: $message"
  }
}
foreach swire_net [$block getNets] {
  foreach swire [$swire_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] eq "TopMetal2"} { error "pdn: [$swire_net getName] has a shape on TopMetal2" }
    }
  }
}

save_stage $build/4_pdn.odb
