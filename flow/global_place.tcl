# Global placement, then scan stitching by location

source flow/settings.tcl
open_stage $build/4_pdn.odb
set_dont_use $dont_use

# Timing-driven placement is left off: with the scan enable and the chains'
# open data pins it weighs nets that are not yet final.
global_placement -density 0.60 -pad_left 1 -pad_right 1

source flow/scan_stitch.tcl

save_stage $build/5_gpl.odb
