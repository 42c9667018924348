include = "signoff/vdec.limits.toml"
design = "design.json"

[files]
synth = "build/vdec/results/ihp-sg13g2/vdec/base/1_2_yosys.v"
odb = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.odb"
gds = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.gds"

[timing]
# clk-hclk crossings are bounded to one decoder clock period
max_delay_ns = 7.142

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
name = "vdec_core"
lef = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/vdec_core.lef"
lib = { slow = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/vdec_core_slow.lib", typical = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/vdec_core_typ.lib", fast = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/vdec_core_fast.lib" }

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

# hresetn is released by the fabric on an hclk edge and timed for recovery and
# removal like an AHB-Lite input
[[timing.port]]
name = ["hresetn"]
modes = ["func", "func_off", "bist"]
input_ns = [0.0, 5.0]
