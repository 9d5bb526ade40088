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
