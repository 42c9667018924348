include = ["signoff/vdec_core.limits.toml", "signoff/vdec_core.common.toml"]
design = "designs/vdec_core.json"

[files]
synth = "build/vdec_core/results/ihp-sg13g2/vdec_core/base/1_2_yosys.v"
odb = "build/vdec_core/results/ihp-sg13g2/vdec_core/eco/6_final.odb"
gds = "build/vdec_core/results/ihp-sg13g2/vdec_core/eco/6_final.gds"
