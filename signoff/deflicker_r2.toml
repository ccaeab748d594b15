include = "signoff/deflicker_r2.limits.toml"
design = "design.json"
patience = 4

# Revision 2 is laid out again from revision 1's scan-inserted netlist.
[frozen]
start = "build/deflicker/deflicker_scan.v"
keep = ["ports", "logic"]
reason = "the synthesized, scan-inserted netlist of revision 1 stays frozen; only the layout is redone"

[files]
synth = "build/deflicker/results/ihp-sg13g2/deflicker/synth/1_2_yosys.v"
odb = "build/deflicker_r2/results/ihp-sg13g2/deflicker/base/6_final.odb"
gds = "build/deflicker_r2/results/ihp-sg13g2/deflicker/base/6_final.gds"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ana_tdata[10]", "ana_tdata[11]", "ana_tdata[12]", "ana_tdata[13]", "ana_tdata[14]", "ana_tdata[15]", "ana_tdata[26]", "ana_tdata[27]", "ana_tdata[28]", "ana_tdata[29]", "ana_tdata[30]", "ana_tdata[31]",
         "cin_tdata[10]", "cin_tdata[11]", "cin_tdata[12]", "cin_tdata[13]", "cin_tdata[14]", "cin_tdata[15]", "cin_tdata[26]", "cin_tdata[27]", "cin_tdata[28]", "cin_tdata[29]", "cin_tdata[30]", "cin_tdata[31]"]
reason = "the stream beat carries two 10-bit samples in bits 9:0 and 25:16; the other bits are not used"

[[allow]]
what = "constant_output"
names = ["cout_tdata[10]", "cout_tdata[11]", "cout_tdata[12]", "cout_tdata[13]", "cout_tdata[14]", "cout_tdata[15]", "cout_tdata[26]", "cout_tdata[27]", "cout_tdata[28]", "cout_tdata[29]", "cout_tdata[30]", "cout_tdata[31]"]
reason = "the corrected beat carries two 10-bit samples in bits 9:0 and 25:16; the other bits are zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the clock gates' test enable is scan_en"
