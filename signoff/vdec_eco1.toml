include = ["signoff/vdec.limits.toml", "signoff/vdec.common.toml"]
name = "vdec-eco1"
design = "designs/vdec_eco1.json"

# ECO 1 at the top: the top's layout of release 1.0.1 (T18), read with the
# ECO partition's abstract and written again, reported and streamed with
# the ECO partition's views and GDS
[files]
synth = "build/vdec/results/ihp-sg13g2/vdec/base/1_2_yosys.v"
odb = "build/eco1/top/work/results/ihp-sg13g2/vdec/eco1/6_final.odb"
gds = "build/eco1/top/work/results/ihp-sg13g2/vdec/eco1/6_final.gds"

[[macro]]
name = "vdec_core"
lef = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/vdec_core.lef"
lib = { slow = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/vdec_core_slow.lib", typical = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/vdec_core_typ.lib", fast = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/vdec_core_fast.lib" }
# the partition's layout is taken as clean from its own ECO sign-off run on
# the same GDS
gds = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/6_final.gds"
report = "build/signoff/vdec_core-eco1/report.json"

# nothing of the top's own layout may change
[frozen]
start = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO changes only the partition, whose abstract is unchanged"

[power]
# the ECO partition's workload power, power_mw of vdec_core-eco1 in
# runs/signoff.csv
macro_mw.vdec_core = 73.282
