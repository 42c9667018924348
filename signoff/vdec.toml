include = "signoff/vdec.limits.toml"
design = "design.json"

[files]
synth = "build/vdec/results/ihp-sg13g2/vdec/base/1_synth.v"
odb = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.odb"
gds = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vdec.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after global placement; the RTL ties scan_out to 0"
