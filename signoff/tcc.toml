include = "signoff/tcc.limits.toml"
design = "design.json"

[files]
synth = "build/tcc/synth.v"
odb = "build/tcc/final.odb"
gds = "build/tcc/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
