include = "signoff/vdec_core.limits.toml"
design = "designs/vdec_core.json"

[files]
synth = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/1_synth.v"
odb = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/6_final.odb"
gds = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vdec_core.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdec_core.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vdec_core.sdc"]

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
