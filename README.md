# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![The block: the strip at the north, the partition below with its 14 SRAMs](runs/img/vdec_route.png)

The design is **not signed off**. The levels of record are the partition E8
(routed R4 and one ECO round) and the top T12 on E8's views, whose whole
sign-off runs were made at commits af24113 and c115359. The partition's run
passes 25 checks, DRC (590 rules of the kit's main decks), LVS and IR drop
among them, and is open on slack (setup -0.654 ns, hold -0.065 to -0.108
ns), on slew and capacitance at 3 and 6 pins, and on port skew and one clock
pin's slew (runs/vdec_core_eco_3.rst). The top's run is open only on the
mutant draw's `tool:` row and on the partition's open run, and passes the
other 28 checks, DRC with the latch-up deck included (runs/vdec_top_4.rst).

A closure pass followed (runs/vdec_core_closure_1.rst). Two RTL changes
(the vector predictor's write-data copy and the BIST gating of idle macros)
and a reworked partition flow were judged at placement and global route:
placed setup went from -0.235 to +0.117 ns (R7, commit a2ec176), every SRAM
now gets its clock lead, and BIST draws 0.97 times the workload's peak slot
on the placed partition (estimate). Global route of R7 then showed clock
branches routed around the macro rows, up to 1.3 mm, which cost 1.9 ns of
skew, so the partition's clock is now built as one tree for each band
between the rows (R9: clock nets that cross a row away from a channel went
from 45 to 3). Routed, before any ECO, R9 measures setup -0.010 ns, hold
+0.045 ns at the slow corner and -0.182 ns at the fast one, with 3 slew, 0
capacitance and 5 fanout misses, by the sign-off method of the ECO stage's
report (R4 before its ECO: -2.189 ns, -0.434 ns, 45, 71 and 6). One ECO
round on it (E10) took hold to +0.123 and -0.016 ns and the limits to one
capacitance miss, but setup to -0.026 ns, so the stage's own check rejected
it. The top feeds the partition's clock pin from its
measured insertion (T13: the partition 0.026 ns from the strip, against 0.63
ns early in T12). No partition of this pass has reached sign-off yet, and
every open item stands in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, bi-predicted, every edge filtered | at most 686 cycles a macroblock | 577 cycles (three lanes) | closed | bench `workload` | 0cd1224 |
| Header to filtered samples | at most 4 slots | 1,937 cycles, 3.36 slots | closed | bench `workload` | 0cd1224 |
| Vector loop | at most 8 cycles | 7 | closed | bench, every run | 0cd1224 |
| Bench runs on RTL | all pass | 11 of 11, with the longer `mbist` run | closed | `make bench` (CI rehearsals), partition run E8 | af24113 |
| Mutants caught | 85% of 30, 70% of 20 | top draw 25 of 30 (83.3%, open: one equivalent mutant that the proof leaves undecided, see below), 18 of 20 (90%); partition draw 26 of 30 (86.7%), 18 of 20 (90%), the same survivors before and after the closure's RTL changes | open | `signoff run --only mutants` on each level (runs/mutants_1.rst) | 581a7a7 |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | +0.117 ns with timing-driven placement and the wire capacitance fitted to the sign-off extraction (R4's flow: -0.235 ns) | closed | R7, `make core-timing` | a2ec176 |
| Cells, both levels | about 32,000 (an estimate of the plan) | an estimate from synthesis at `LANES` = 3: 39,062 logic cells in the partition (vector predictor 13,962, deblocking filter 11,405, interpolator 7,983, output formatter 2,019, tile manager 1,904, parser 848, BIST 205, the rest 736) and 1,212 in the strip, 40,274 in all. The block is larger than planned because each of the vector predictor's four candidates has its own scaling multipliers, so that no wide multiplexer stands before shared arithmetic, and the filter is larger than estimated (runs/lanes.rst) | estimate | R7, T13, `scripts/count_cells.py --units` | a2ec176, 581a7a7 |
| Partition routed | no overflow, clean DRC | global route overflow 0, router markers 0, antennas 0; sign-off DRC (main decks, 590 rules; the extra rules left out, as at a release over 10,000 cells), LVS and routing pass | closed | runs/vdec_core_eco_3.rst (E8) | af24113 |
| Top routed | no overflow, clean DRC | global route overflow 0, router markers 0; sign-off DRC (main and extra decks, 862 rules, latch-up included, 0 markers), LVS and routing pass | closed | runs/vdec_top_4.rst (T12) | c115359 |
| Setup and hold of the partition, every mode, slow and fast | clean | sign-off of E8: setup -0.654 ns (func and bist, slow, 21 endpoints); hold -0.065 ns (slow), -0.078 ns (typical), -0.108 ns (fast), in func, shift and bist. Closure pass, by the ECO stage's report (not sign-off): R9 routed setup -0.010 ns, hold +0.045 / -0.182 ns; after one ECO round (E10, rejected by its check) setup -0.026 ns, hold +0.123 / -0.016 ns | open | E8 (runs/vdec_core_eco_3.rst); R9, E10 (runs/vdec_core_closure_1.rst) | af24113; 7fd55ad, a2e8017 |
| Setup and hold of the top, every mode, slow and fast | clean | setup +0.180 ns, hold +0.061 ns, on E8's views | closed | runs/vdec_top_4.rst (T12) | c115359 |
| Timing across both levels | clean | func slow setup -0.323 ns, hold -0.057 ns (slow) and -0.076 ns (fast) in every mode, all inside the partition; across it setup +0.240 ns and hold +0.026 ns once the partition's clock pin is fed from its measured insertion | open | T13 on E8 (runs/vdec_core_closure_1.rst) | 581a7a7 |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches, on the frozen RTL | closed | partition run E8 | af24113 |
| Scan shift through every chain | all ten chains | pass on the final netlists of both levels (805 to 819, 54 and 119 flops) | closed | runs/vdec_top_4.rst (E8, T12) | c115359 |
| Four-state isolation simulation | outputs at clamp value, registers kept, output as the model after power-up | pass on the final netlists of both levels, 608 checks | closed | runs/vdec_top_4.rst (E8, T12) | c115359 |
| Static IR drop | 2% on each rail at 1.25 x peak | both levels added and scaled to 1.25 times the workload's peak slot: VDD_DEC 1.38%, VSS 1.30%, VDD 0.14% (estimates; derivation in doc/floorplan.rst, section Static IR drop). The sign-off `ir` check, at the workload's average power: partition 0.32% (E8), top 0.64% on VDD_DEC, 0.49% on VSS, 0.09% on VDD (T12) | closed | E8, T12 | af24113, c115359 |
| Memory BIST on the final netlist | passes on 14 macros | pass: `make bist-netlist` on the final netlists of both levels, and the bench's `mbist` run on the partition's final netlist (sign-off `gatesim`) | closed | runs/vdec_top_4.rst (E8, T12) | c115359 |
| BIST power against the workload | below the workload's peak (design review R12) | 0.97 times the peak slot on R7's placed partition, with idle macros no longer toggled (71.3 mW against 73.4 mW, no clock tree on either side); E8's final netlists: 1.01. Estimates at the typical corner | open until measured on final netlists | runs/vdec_core_closure_1.rst (R7) | a2ec176 |

One mutant of the filter (number 32, a rounding constant in
`rtl/vdec_dbf_edge.sv`) survives because it changes no output, which
`make mutant-equivalence` shows over every operand set, while the sign-off
command's equivalence proof stops at its fixed CPU limit. It stands in
`signoff/pending` as a `tool:` row, so `make mutants` reports the check as
open and passes; without it the draw is 25 of 29 (86.2%).

## RTL freeze

The RTL was frozen at commit 38cc7bb, the last change being the strip's link
control. The closure pass made two changes to the partition's RTL, each with
the report line that gave its reason: the vector predictor's write-data copy
(commits ea0024d and 64ba0a9) and the BIST gating of idle macros (f02cde3).
The partitions of that pass are built from synthesis on them, and the
outline stands. The outline derived from its synthesis at 52% utilization is the one the flow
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
scan checks, and runs `signoff run --early` on each level. The RTL checks run
beside the partition's synthesis and placement, and a clean-clone rehearsal
took 19 minutes with four threads for the flow. `make bench` runs the eleven
bench runs alone.

`make signoff` rebuilds both levels to GDS from a clean checkout and runs
the sign-off of each level and the project's own checks; it takes hours.
Its steps were last run one by one in a fresh build folder (R4, E8 and T12,
eight threads for the partition and five for the top): `make core-finish`
takes the partition to GDS (1 h 40 min), `make core-eco` repairs the routed
partition as a stage of its own and writes the variant `eco`, the partition
of record (37 min), which `make core-eco-gds` streams, `make core-abstract`
writes the views of that variant one corner a session, and `make
top-finish` builds the top on them (5 min). The whole sign-off run takes
about 45 minutes for the partition and 2 h 10 min for the top, most of it in
the latch-up deck, which runs flat on one thread over the whole die. The
ECO stage runs rounds, each on the routed parasitics that the round before
left, until the partition is clean, a round gains nothing or fails its own
check, or after three; the last round that passed becomes the variant
`eco`. `make core-eco-cases` feeds the ECO's check a bad input. `make
core-abstract` also measures the partition's mean clock insertion, from
which the top feeds the partition's clock pin. `make handoff` writes the
views for chip integration into `build/handoff` with a manifest, and checks
them (doc/integration.rst); `make images` draws the layout pictures. The project's own checks of the built design are `make scan-shift`,
`make isolation`, `make bist-netlist`, `make flat-timing`, `make
clock-report` and `make wells-check` (each with a `-cases` target that feeds
it a bad input), and `make upf-check` for the UPF in `constraints/`. `make
wells-check` runs the kit's NWell rules on the partition's full layout,
whose SRAM contents the sign-off decks read as black boxes.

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
