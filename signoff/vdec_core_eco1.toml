include = ["signoff/vdec_core.limits.toml", "signoff/vdec_core.common.toml"]
name = "vdec_core-eco1"
design = "designs/vdec_core_eco1.json"

# ECO 1 on the partition of release 1.0.1: the patched synthesis, and the
# database that the ECO stage writes from the routed, repaired variant eco
[files]
synth = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/base/1_2_yosys.v"
odb = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/6_final.odb"
gds = "build/eco1/stage/work/results/ihp-sg13g2/vdec_core/eco1/6_final.gds"

[frozen]
start = "build/vdec_core/results/ihp-sg13g2/vdec_core/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The first 65 names are the gates and repair buffers of the old vertical
# compare that the patch leaves without a load (eco1-compare's patch.json).
# The last two are start cells that the stage upsized on the paths from
# top_list and result after no new buffer met setup, and that the legalizer
# then moved in their rows, u_mvp._5618_ by two sites and u_mvp.place20005 by
# nine. Four more start cells were upsized in place (place20048,
# u_mvp._5491_, u_mvp.place16396, u_mvp.place17310); the check lists only
# moved and removed cells.
except = [
    "u_mvp._6272_", "u_mvp._6274_", "u_mvp._6275_", "u_mvp._6285_", "u_mvp._6286_", "u_mvp._6294_",
    "u_mvp._6295_", "u_mvp._6298_", "u_mvp._6301_", "u_mvp._6302_", "u_mvp._6303_", "u_mvp._6308_",
    "u_mvp._6309_", "u_mvp._6310_", "u_mvp._6311_", "u_mvp._6312_", "u_mvp._6313_", "u_mvp._6314_",
    "u_mvp._6315_", "u_mvp._6316_", "u_mvp._6317_", "u_mvp._6318_", "u_mvp._6319_", "u_mvp._6320_",
    "u_mvp._6325_", "u_mvp._6326_", "u_mvp._6327_", "u_mvp._6329_", "u_mvp._6331_", "u_mvp._6415_",
    "u_mvp._6416_", "u_mvp._6420_", "u_mvp._6423_", "u_mvp._6427_", "u_mvp._6428_", "u_mvp._6430_",
    "u_mvp._6433_", "u_mvp._6434_", "u_mvp._6435_", "u_mvp._6436_", "u_mvp._6437_", "u_mvp._6438_",
    "u_mvp._6439_", "u_mvp._6440_", "u_mvp._6444_", "u_mvp._6445_", "u_mvp._6446_", "u_mvp._6447_",
    "u_mvp._6448_", "u_mvp._6449_", "u_mvp._6450_", "u_mvp._6452_", "u_mvp._6454_", "u_mvp._6455_",
    "u_mvp._6570_", "u_mvp._6572_", "u_mvp._6574_", "u_mvp._6914_", "u_mvp._6915_", "u_mvp._6917_",
    "u_mvp._6919_", "u_mvp._6921_", "u_mvp.place15549", "u_mvp.place20049", "u_mvp.rebuffer23891",
    "u_mvp._5618_", "u_mvp.place20005"
]
reason = "the ECO sweeps the gates that the new compare leaves dead, and two start cells that it upsized on the changed cone were moved by the legalizer beside their locked neighbours"

[[fault]]
patch = "eco/eco1/faults/vertical_one.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/vertical_three.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/horizontal_swap.patch"
fails = "bench"

[[fault]]
patch = "eco/eco1/faults/positive_only.patch"
fails = "bench"

# Targets of the ECO. The new logic is the 76 gates of the patched synthesis
# whose function the start database lacks (make eco1-compare). Repair may add
# a tenth of that in buffers, and the dead gates of the old compare cannot
# outnumber the new ones, since the two compares differ only in the
# threshold. Start cells may be resized only on the changed cone, at most a
# tenth of the new logic, and only those under except above may move. Each
# new gate has at most four signal pins, and detailed routing rips up about
# as many neighbouring nets again.
[[goal]]
figure = "cells_added"
max = 84

[[goal]]
figure = "cells_removed"
max = 76

[[goal]]
figure = "cells_resized"
max = 8

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 608
