include = ["signoff/vdec.limits.toml", "signoff/vdec.common.toml"]
design = "design.json"

# the partition of record is the variant that its ECO stage writes; the early
# run before routing reads the base views of the placed partition
[vars]
core_variant = "eco"

[files]
synth = "build/vdec/results/ihp-sg13g2/vdec/base/1_2_yosys.v"
odb = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.odb"
gds = "build/vdec/results/ihp-sg13g2/vdec/base/6_final.gds"

[[macro]]
name = "vdec_core"
lef = "build/vdec_core/results/ihp-sg13g2/vdec_core/$core_variant/vdec_core.lef"
lib = { slow = "build/vdec_core/results/ihp-sg13g2/vdec_core/$core_variant/vdec_core_slow.lib", typical = "build/vdec_core/results/ihp-sg13g2/vdec_core/$core_variant/vdec_core_typ.lib", fast = "build/vdec_core/results/ihp-sg13g2/vdec_core/$core_variant/vdec_core_fast.lib" }
# the partition's layout is taken as clean from its own sign-off run on the
# same GDS
gds = "build/vdec_core/results/ihp-sg13g2/vdec_core/$core_variant/6_final.gds"
report = "build/signoff/vdec_core/report.json"

[power]
# the partition's workload power, which the top otherwise leaves out of power
# and drop: the figure of record of the partition, power_mw of vdec_core in
# runs/signoff.csv, from R15 (make signoff of commit d42770b, SIGNOFF PASS)
macro_mw.vdec_core = 73.267
