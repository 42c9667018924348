# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![vdec_core routed, with fill](runs/img/vdec_core_route.png)

The design is **not signed off**. The partition is routed to GDS (run R3)
with no overflow, no router marker and no antenna violation, and passes
equivalence, crossings, routing, LVS, antenna, power and IR drop; its sign-off
run fails on slack (setup -0.61 ns on 41 endpoints, hold -0.30 ns), slew and
capacitance on nets into SRAM pins, and clock-pin slew on two registers, and
no repair after routing is in the flow yet. The top of record (T3) is built to GDS on
the views of the earlier routed partition R1 with the strip RTL before the
freeze; its sign-off run fails on slack (setup -1.78 ns), and its DRC and LVS
have not run. A top on the frozen strip (T4) stopped at global route at
-4.89 ns on the partition's outputs into the clamps. The open items are in
`signoff/pending`.

## Targets and results

| Target | Specification | Result | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, bi-predicted, every edge filtered | at most 686 cycles a macroblock | 577 cycles (three lanes) | closed | bench `workload` | 0cd1224 |
| Header to filtered samples | at most 4 slots | 1,937 cycles, 3.36 slots | closed | bench `workload` | 0cd1224 |
| Vector loop | at most 8 cycles | 7 | closed | bench, every run | 0cd1224 |
| Bench runs on RTL | all pass | 11 of 11 | closed | `make bench` (CI rehearsal) | aa6b803 |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83.3%, open: one equivalent mutant that the proof leaves undecided, see below), 18 of 20 (90%) | open | `make mutants` (CI rehearsal) | aa6b803 |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | -0.235 ns with the wire capacitance fitted to the sign-off extraction (-0.141 ns in P6 with the platform's values, which read 28% low) | closed | CI rehearsal, `make core-timing` | aa6b803 |
| Cells, both levels | about 32,000 | 38,518 (partition) + 1,205 (strip) logic cells after synthesis | open | runs/vdec_core_place_5.rst, runs/lanes.rst | 0cd1224, strip 7fb287a |
| Partition routed | no overflow, clean DRC | global route overflow 0, router markers 0, antennas 0; sign-off routing and LVS pass (the supply short of R1 is gone); sign-off DRC not finished, its wells deck reports 2,446 NW.b markers inside the stacked SRAMs | open | runs/vdec_core_route_2.rst (R3) | e1ae59f |
| Setup and hold of the partition, every mode, slow and fast | clean | setup -0.61 ns (func, slow, 41 endpoints), hold -0.28 ns (slow), -0.30 ns (fast) | open | runs/vdec_core_route_2.rst (R3) | e1ae59f |
| Setup and hold of the top, every mode, slow and fast | clean | setup -1.78 ns (func, slow), hold -0.19 ns, output hold -0.10 ns | open | runs/vdec_top_trial_1.rst (T3) | b85b53f |
| Timing across both levels | clean | func slow setup -4.11 ns, hold -1.52 ns; shift slow hold -2.79 ns, on the final netlists and SPEFs | open | runs/vdec_top_trial_1.rst (T3) | acc9358 |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 97.8% of branches, on the frozen RTL | closed | `make function` (CI rehearsal) | aa6b803 |
| Scan shift through every chain | all ten chains | pass on the final netlists of both levels (809 to 816, 47 and 119 flops) | closed on the R1 and T3 netlists, not run again on R3 | runs/netlist_sims_1.rst | a291735 |
| Four-state isolation simulation | outputs at clamp value, registers kept, output as the model after power-up | pass on the final netlists of both levels | closed on the R1 and T3 netlists, not run again on R3 | runs/netlist_sims_1.rst | a291735 |
| Static IR drop | 2% at 1.25 x peak (top 1.1%, partition 0.5%) | partition 0.43% at the workload's 79.9 mW (R3); top 0.63% on VDD_DEC with the partition's power, fed at the chip's taps (T3 build) | closed | runs/vdec_core_route_2.rst (R3) | e1ae59f, b32131e |
| Memory BIST on the final netlist | passes on 14 macros | pass: `make bist-netlist` on the final netlists of both levels, and the bench's `mbist` run on the routed partition's netlist (sign-off `gatesim`) | closed on the R1 and T3 netlists, not run again on R3 | runs/vdec_core_route_1.rst | ace9b30 |
| BIST power against the workload | below the workload's peak (design review R12) | 1.09 times the peak slot, an estimate on placed netlists of an earlier RTL | open | `make bist-power` | 48405d8 |

One mutant of the filter (number 32, a rounding constant in
`rtl/vdec_dbf_edge.sv`) survives because it changes no output, which
`make mutant-equivalence` shows over every operand set, while the sign-off
command's equivalence proof stops at its fixed CPU limit. It stands in
`signoff/pending` as a `tool:` row, so `make mutants` reports the check as
open and passes; without it the draw is 25 of 29 (86.2%).

## RTL freeze

The RTL is frozen at commit 38cc7bb, the last change being the strip's link
control. Later changes to the design are ECOs on the routed databases. The
outline derived from its synthesis at 52% utilization is the one the flow
already uses: both levels 1,944,582 um2 (partition cells 729,238 um2 and strip
cells 20,531 um2 with flip-flops at their scan twin's area, SRAMs 1,194,813
um2), a core of 3.740 mm2, die 2,797.44 x 1,398.60 um (370 rows), core
2,757.12 x 1,360.80 um (51.8%), strip 34 rows (128.52 um), partition
2,757.12 x 1,220.94 um. The supply taps (VDD_DEC at six points on the south
edge, VDD at four in the strip, VSS at three in each) stand in
`signoff/vdec.toml` under `[power]`, derived there from the top's grid. The
derivation is in `doc/floorplan.rst`. From freeze on, CI also runs the
coverage check.

## Running

The test command, which CI runs, is

    make test

It checks the RTL with Verilator lint, the model self-test and the bench, runs
`signoff run --only lock,design,bench,coverage` and the mutants on the top, takes the
partition through global placement and holds it to its constraint, floorplan and
scan checks, and runs `signoff run --early` on each level. `make bench` runs the
eleven bench runs alone.

`make signoff` rebuilds both levels to GDS from a clean checkout and runs
the sign-off of each level and the project's own checks; it takes hours and
has not yet been run end to end (the partition's steps have, one by one, in
run R1). Beyond CI, `make core-route core-finish` takes the partition to GDS,
`make core-abstract` writes its views one corner a session, and `make
top-finish` builds the top on them. `make core-eco` repairs the routed partition as a stage of its own (run E1,
runs/vdec_core_eco_1.rst; not yet run on R3), and `make core-eco-cases`
feeds its check a bad input. The project's own checks of the built
design are `make scan-shift`, `make isolation`, `make flat-timing` and
`make clock-report` (each with a `-cases` target that feeds it a bad input),
and `make upf-check` for the UPF in `constraints/`.

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `/opt/orfs/flow`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, unit channels, floorplan and power plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | transaction-level reference model |
| `tb/` | self-checking testbench `vdec_tb`, the netlist simulations and their make files |
| `constraints/` | SDC of both levels by mode, UPF of both domains |
| `flow/` | ORFS configurations and Tcl hooks of both levels, report targets |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table and records |
