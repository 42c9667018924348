# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![The block (T16 on R13): the strip at the north, the partition below with its 14 SRAMs](runs/img/vdec_route.png)

The design is **not signed off**. The partition is signed off: R13, built on the
closure flow and repaired by two rounds of the ECO stage, passes every check
of its whole sign-off run (SIGNOFF PASS, figures recorded in
`runs/signoff.csv`), with setup +0.185 ns, hold +0.034 ns, port skew
0.476 ns against 0.5 ns, DRC (590 rules of the kit's main decks), LVS, IR
drop, clocks and electrical limits (runs/vdec_core_closure_2.rst). The top
has been built on R13's views (T16) and passes every check of sign-off that was run on it, which is all but
DRC (28 checks, the outline goals and LVS among them, with the mutant
draw's `tool:` row open), and the project's flat timing across both levels
passes in every mode. The top's whole sign-off run (about 2 h 10 min, most
of it DRC) has not been made on it. The top of record
is therefore still T12, on the earlier partition E8 (commit c115359), which
is open on that partition's run and on the mutant draw's `tool:` row
(runs/vdec_top_4.rst). The release waits for the top's whole run on the rebuilt partition.

On a replaced machine both levels were built again from a clean clone
(runs/vdec_signoff_1.rst): R14 (partition stages at commit 724d44a, its
sign-off at cf6a274) passes its whole sign-off run with R13's figures to
the last digit, and every project check on R14 and the top T17 built on its
views passes (flat timing, clock report, scan shift, isolation, BIST on the
netlist and its power, UPF, wells). T17's whole sign-off run, on commit
395086b, had passed every check but DRC and the mutant draw when the session
ended; its DRC had not finished, so it has no verdict. The mutant draw's
`tool:` row stands: the command's proof decided survivor 32 on an unloaded
machine and left it undecided under load.

R13's stages were run one by one in a fresh build folder: synthesis to
placement at commit 3f5cb02, the clock tree and routing at dcfb4af, the ECO
stage at d25407a and the recorded sign-off run at aabb2f7. The flow files
that each stage reads have not changed since, except the limit step's
handling of macro pins, which reaches global route only through a macro
pin over its limit (R13's global route met none), and the ECO report's
count of limit misses, which gives R13's figures unchanged (commit
d7f1c75). The closure pass
(runs/vdec_core_closure_1.rst and runs/vdec_core_closure_2.rst) changed two
parts of the partition's RTL, built the clock as one tree for each band
between the macro rows, led the SRAM clocks from their own band, and made
the ECO stage converge in bounded rounds on routed parasitics. Its first
partition through sign-off, E11 (an earlier routing repaired by the mended
ECO stage), failed only on one SRAM output at 64.52 fF against 64 fF, which
the ECO's limit step now covers. Every open item stands in
`signoff/pending`.

## Targets and results

| Target | Specification | Result | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, bi-predicted, every edge filtered | at most 686 cycles a macroblock | 577 cycles (three lanes) | closed | bench `workload` | 0cd1224 |
| Header to filtered samples | at most 4 slots | 1,937 cycles, 3.36 slots | closed | bench `workload` | 0cd1224 |
| Vector loop | at most 8 cycles | 7 | closed | bench, every run | 0cd1224 |
| Bench runs on RTL | all pass | 11 of 11, with the longer `mbist` run | closed | `make bench` (CI rehearsals), partition run R13 (sign-off `bench`) | aabb2f7 |
| Mutants caught | 85% of 30, 70% of 20 | top draw 25 of 30 (83.3%, open: one equivalent mutant that the proof leaves undecided, see below), 18 of 20 (90%); partition draw 26 of 30 (86.7%), 18 of 20 (90%), the same survivors before and after the closure's RTL changes | open | `signoff run --only mutants` on each level (runs/mutants_1.rst); top draw again on d25407a, partition draw in R13's run | 581a7a7, d25407a, aabb2f7 |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | +0.117 ns with timing-driven placement and the wire capacitance fitted to the sign-off extraction (R4's flow: -0.235 ns) | closed | R7, `make core-timing` | a2ec176 |
| Cells, both levels | about 32,000 (an estimate of the plan) | an estimate from synthesis at `LANES` = 3: 39,062 logic cells in the partition (vector predictor 13,962, deblocking filter 11,405, interpolator 7,983, output formatter 2,019, tile manager 1,904, parser 848, BIST 205, the rest 736) and 1,212 in the strip, 40,274 in all. The block is larger than planned because each of the vector predictor's four candidates has its own scaling multipliers, so that no wide multiplexer stands before shared arithmetic, and the filter is larger than estimated (runs/lanes.rst) | estimate | R7, T13, `scripts/count_cells.py --units` | a2ec176, 581a7a7 |
| Partition routed | no overflow, clean DRC | global route overflow 0, router markers 0, antennas 0 after one antenna round; after the ECO stage's two rounds, sign-off DRC (main decks, 590 rules; the extra rules left out, as at a release over 10,000 cells), LVS, antenna and routing pass | closed | R13 (runs/vdec_core_closure_2.rst) | dcfb4af, d25407a |
| Top routed | no overflow, clean DRC | T12: global route overflow 0, router markers 0; sign-off DRC (main and extra decks, 862 rules, latch-up included, 0 markers), LVS and routing pass. T16: routing, antenna and LVS pass, DRC not run yet | closed on T12; T16's DRC not run | runs/vdec_top_4.rst (T12); runs/vdec_core_closure_2.rst (T16) | c115359; aabb2f7 |
| Setup and hold of the partition, every mode, slow and fast | clean | sign-off of R13: setup +0.185 ns, hold +0.034 ns, slew, capacitance, fanout and clock checks clean (E8 before: setup -0.654 ns, hold -0.108 ns) | closed | R13 (runs/vdec_core_closure_2.rst), ECO at d25407a, recorded run at aabb2f7 | d25407a, aabb2f7 |
| Setup and hold of the top, every mode, slow and fast | clean | T12 on E8's views: setup +0.180 ns, hold +0.061 ns (whole sign-off run). T16 on R13's views: sign-off's slack check passes (84 items), with every other check but DRC; its whole run is not made yet | closed on T12; T16's whole run open | runs/vdec_top_4.rst (T12); runs/vdec_core_closure_2.rst (T16) | c115359; 67dff6e |
| Timing across both levels | clean | `make flat-timing` on R13 and T16 passes in func, func_off, shift and bist at the slow and fast corners: worst setup +0.343 ns, worst hold +0.017 ns; the top leads u_core/clk by 2.536 ns against the partition's mean insertion of 2.506 ns (`make clock-report`) | closed | R13, T16 (runs/vdec_core_closure_2.rst) | 67dff6e |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches, on the frozen RTL | closed | partition run R13 | aabb2f7 |
| Scan shift through every chain | all ten chains | pass on the final netlists of R13 and T16 (815, 54 and 119 flops at most in the chains of each kind, 1,015 shift cycles) | closed | R13, T16 (runs/vdec_core_closure_2.rst) | 67dff6e |
| Four-state isolation simulation | outputs at clamp value, registers kept, output as the model after power-up | pass on the final netlists of R13 and T16, 608 checks | closed | R13, T16 (runs/vdec_core_closure_2.rst) | 67dff6e |
| Static IR drop | 2% on each rail at 1.25 x peak | both levels added and scaled to 1.25 times the workload's peak slot: VDD_DEC 1.38%, VSS 1.30%, VDD 0.14% (estimates; derivation in doc/floorplan.rst, section Static IR drop). The sign-off `ir` check, at the workload's average power: partition 0.32% (E8) and 0.18% on VSS and VDD_DEC (R13), top 0.64% on VDD_DEC, 0.49% on VSS, 0.09% on VDD (T12) | closed | E8, T12, R13 | af24113, c115359, d25407a |
| Memory BIST on the final netlist | passes on 14 macros | pass: `make bist-netlist` on the final netlists of R13 and T16, and the bench's `mbist` run on R13's final netlist (sign-off `gatesim`) | closed | R13, T16 (runs/vdec_core_closure_2.rst) | 67dff6e |
| BIST power against the workload | below the workload's peak (design review R12) | 0.93 times the peak slot on the final netlists of R13 and T16 (BIST group 2 94.00 mW against 101.21 mW in message 6; macros 45.17 mW against 34.04 mW), with idle macros no longer toggled (E8's final netlists: 1.01). Estimates at the typical corner | closed | `make bist-power`, R13, T16 (runs/vdec_core_closure_2.rst) | 67dff6e |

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
took 18 minutes on commit aabb2f7 with eight threads for the flow. `make bench` runs the eleven
bench runs alone.

`make signoff` rebuilds both levels to GDS from a clean checkout and runs
the sign-off of each level, recording its figures in `runs/signoff.csv`,
and the project's own checks; it takes hours. Its partition steps were last
run one by one in a fresh build folder for R13, eight threads: `make
core-finish` takes the partition to GDS (1 h 48 min), `make core-eco`
repairs the routed partition as a stage of its own and writes the variant
`eco`, the partition of record (two rounds, 41 min), which `make
core-eco-gds` streams, and `make core-signoff` judges (22 min). `make
core-abstract` writes the views of that variant one corner a session, from
the flow's constraints with `test_mode` timed (`make core-view-sdc`), and
`make top-finish` builds the top on them (7 min on four threads). The top's
whole sign-off run took 2 h 10 min for T12, most of it in the latch-up
deck, which runs flat on one thread over the whole die. After the ECO
stage, `make signoff` runs `make signoff-levels`: the partition's sign-off
beside the views, the top's layout and the project's checks of the final
netlists, then the top's sign-off, which reads the partition's report; each
step has its log and status in `build/signoff/steps`. On the machine of R14
(runs/vdec_signoff_1.rst) the partition took 68 minutes to its repaired
GDS, the partition's sign-off 14 minutes, the top 4 minutes and the checks
8 minutes at most, beside it; no run of the whole target in this form has
finished yet. `make signoff-levels` alone restarts from the
repaired partition. The ECO stage runs
rounds, each on the routed parasitics that the round before left, until
the partition is clean, a round gains nothing or fails its own check, or
after three; the last round that passed becomes the variant `eco`. `make
core-eco-cases` feeds the ECO's check a bad input. `make core-abstract` also
measures the partition's mean clock insertion, from which the top feeds the
partition's clock pin. `make handoff` writes the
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
