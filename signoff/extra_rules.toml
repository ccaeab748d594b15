include = "signoff/$revision.limits.toml"
name = "${revision}_extra_rules"
design = "design.json"
patience = 4

# The kit's extra DRC rules, which the sign-off configurations leave out. make drc-extra runs this
# file with --only drc once for each revision (-D revision=deflicker_r2 -D build=build/deflicker_r2).
[vars]
revision = "deflicker"
build = "build/deflicker"

[files]
odb = "$build/results/ihp-sg13g2/deflicker/base/6_final.odb"
gds = "$build/results/ihp-sg13g2/deflicker/base/6_final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
