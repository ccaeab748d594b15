include = "signoff/deflicker.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/deflicker/results/ihp-sg13g2/deflicker/synth/1_2_yosys.v"
odb = "build/deflicker/results/ihp-sg13g2/deflicker/base/6_final.odb"
gds = "build/deflicker/results/ihp-sg13g2/deflicker/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the clock gates' test enable is scan_en"
