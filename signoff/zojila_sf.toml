include = "signoff/zojila_sf.limits.toml"
design = "design.json"

[files]
synth = "build/zojila_sf/synth.v"
odb = "build/zojila_sf/final.odb"
gds = "build/zojila_sf/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["flow/zojila_sf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/zojila_sf_shift.sdc"]

# scan ports, which the specification's budgets leave to the project
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port in scan shift: the tester's 20 ns of the 50 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
