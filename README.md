# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![Release 1.2's layout (T23 on E14): the strip at the north, the partition below with its 14 SRAMs](runs/img/vdec_route.png)

**Release 1.2 (this commit) is not signed off.** Its partition's sign-off gives SIGNOFF PASS; the top's sign-off was started on the top built on it (T23) but had not ended when this commit was made, and its mutant draw leaves the top open in any case (25 of 30 caught, `signoff/pending`). It replaces the block's arithmetic with
the AVS+ standard's (GB/T 20090.16, which takes the loop filter, the luma
interpolation and the vector prediction from GB/T 20090.2): the clipping
table, the strength-2 filters and the rounding of the strength-1 `Q1`,
chroma edges indexed by the average of the chroma quantisers, boundary
strengths without coded-block bits and with a threshold of 4 quarter
samples in both components, six-tap luma interpolation with the tile at
(`ix` - 2, `iy` - 2), 21 rows and 60 beats, vector prediction by the median
of the candidates' distances, a lone usable candidate taken as stored,
the standard's `P_SKIP` rules, direct scaling by 16384 / `dc`, and neighbor
prediction for a direct macroblock whose co-located block is intra. It also
restarts the `MV_LATENCY` handshake after a reset of either side, holds
every SRAM's BIST port idle in test mode, times hold between `clk` and
`hclk` in scan capture, and lays the top's TopMetal grid by region (VDD
over the strip, VDD_DEC over the partition). The specification
(doc/spec.rst), the interface specification, the reference model, the RTL
and the testbench change together; the plan's review is in
doc/design_review.rst (N1 to N9).

Release 1.2's partition is Q8 (the RTL of 2337a6f, runs/vdec_core_r14_1.rst): placed within the placed-timing target, routed without overflow, and with no violations and no antenna violations after detailed routing. The ECO stage repaired it in two rounds (E13, E14) to +0.102 ns setup and +0.049 ns hold on sign-off's extraction with no limit missed and a clean route, and the top T23 was built on its views (runs/vdec_r15_1.rst). The partition's sign-off gives SIGNOFF PASS (setup +0.102 ns, hold +0.051 ns, 87.2 mW). The top's sign-off (`make top-signoff` at four jobs, on T23 with commit a915635) had passed lock, size, structure, design, placement, equiv, antenna and grid, and failed crossings (the count handshake's two reset synchronizers unlisted in shift), when it was stopped unfinished for this commit; with both listed (commit b49b764), `signoff run --only crossings` on T23 passes 28 of 28. The project's checks of both final netlists pass: flat timing of both levels in every mode and corner (worst setup +0.423 ns, worst hold +0.001 ns in shift), scan shift through all ten chains, also with `hresetn` asserted, isolation, memory BIST, the clock report, the UPF, the top's grid and the wells. Flat timing of the first top (T22) found that the `clk` side of the count handshake's reset synchronizer took `hresetn` in test mode, against the interface specification's rule that every `clk` register then takes its reset from `rst_n`; the strip now gives it `rst_n` there (commit 039e166), and `make scan-shift` also shifts with `hresetn` asserted, which fails on T22's netlists. The partition misses the floorplan's utilization and the mutant draw its score (both listed in `signoff/pending`). These steps ran one at a time from the committed make targets on Q8's routed database, not as one `make signoff` from a clean checkout. The partition's placement is drawn in runs/img/vdec_core_q8_units.png, its routed cells in runs/img/vdec_core_route.png.

Release 1.0.1 (commit d42770b, release runs of 1b2166b) is the last release
signed off, at both levels, with the arithmetic that release 1.2 replaces;
its figures are in the last column of the table and in runs/vdec_signoff_2.rst
and runs/vdec_signoff_3.rst. Release 1.1 (ECO 1) was not signed off; its
stage, patches and planted faults stay in `eco/`, outside the build and CI,
and run at commit 041d430.

## Targets and results

| Target | Specification | Release 1.2 (this commit) | Status | Run | Commit | Release 1.0.1 |
|---|---|---|---|---|---|---|
| Throughput, bi-predicted, every macroblock edge filtered | at most 686 cycles a macroblock | 572 cycles (three lanes) | met in RTL simulation | bench run `workload` | 2337a6f | 577 |
| Header to filtered samples | at most 4 slots | 1,917 cycles, 3.35 slots | met in RTL simulation | bench run `workload` | 2337a6f | 1,937 cycles, 3.36 slots |
| Vector loop | at most 8 cycles | 8, also for a direct macroblock whose co-located block is intra (counted from the co-located beat) | met in RTL simulation | bench, every run | 2337a6f | 7 |
| Bench runs on RTL | all pass | 12 of 12 (`arithmetic` holds the standard's cases); the sign-off's bench runs the same twelve (16 of 16 items) | met | `make bench`, `signoff run --only lock,design,bench,coverage` | 2337a6f | 11 of 11, and on both final netlists |
| New tests fail before their mends, pass after | fail before, pass after | the `arithmetic` cases, the `MV_LATENCY` reads after `hresetn` in `fabric_reset` and `make sram-test-mode` each fail on release 1.1's RTL; the cases `lone_candidate`, `chroma_qp`, `direct_intra` and `vertical_threshold` each fail on the RTL of b4ff75e with the case named; `make scan-shift` with `hresetn` asserted fails on chain 8 of T22's netlists (039e166's test before its mend) | met | release 1.1's RTL (041d430 with ECO 1's patch), runs/vdec_core_r12_1.rst; b4ff75e, runs/vdec_core_r14_1.rst | a74a1b0's tests on 041d430, 5cb8399's on b4ff75e | -- |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches | met | `signoff run --only coverage` | 2337a6f | 99.3%, 98.1% |
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83.3%) and 19 of 20 (95%): survivors 6, 11, 17, 27 and 32, none of which changes a port for the specification's inputs (runs/mutants_2.rst; 17 proved so by `make ofmt-length-proof`); 28 (candidate C's vertical scaling), which survived on 2337a6f, is caught by the case `scaled_median` | missed (`signoff/pending`, `vdec:mutants:all`) | `signoff run --only mutants` in the CI rehearsals of 2337a6f, d3049de, 9ec7da2 (runs/vdec_core_r14_1.rst) and a915635 (runs/vdec_r15_1.rst) | d3049de, 9ec7da2, a915635 | 26 of 30, 18 of 20 |
| Cells, both levels | about 32,000 (an estimate of the plan) | 48,388 logic cells in the partition after synthesis (vector predictor 17,174, interpolator 13,856, deblocking filter 11,139), an estimate | estimate | Q8, `scripts/count_cells.py --units` | 2337a6f | 39,062 and 1,212 in the strip |
| Outline and starting utilization | 2:1, 52% at RTL freeze; die area locked | outline unchanged (2,797.44 x 1,398.60 um); the partition places at 65.1% of its core against the floorplan's 61%, about 55% of the top's core before repair | missed (`signoff/pending`, `floorplan-utilization`) | Q8, `make core-check-floorplan` | 2337a6f | 51.8%, partition 60.1% placed |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | -0.005 ns | met at placement | Q8, `make core-timing` | 2337a6f | +0.117 ns |
| Partition routed and repaired | no overflow, clean DRC | global route without overflow; detailed route with 0 violations and 0 antenna violations; the ECO stage's two rounds end at +0.102 ns setup and +0.049 ns hold (fast) with no limit missed and 0 violations; the partition's sign-off passes drc, lvs, antenna and routing | met | Q8, E13, E14 (runs/vdec_r15_1.rst) | 2337a6f's RTL, a706654's ECO stage | overflow 0, DRC clean |
| Top routed, setup and hold of both levels in every mode, flat timing | clean | T23: flat timing of both levels in func, func_off, shift and bist at both corners: worst setup +0.423 ns (func, slow), worst hold +0.001 ns (shift, fast, `mbist_en` into the strip's link control; +0.058 ns on the views); the top's sign-off did not reach its slack item | met in flat timing | T23, `make flat-timing` | a915635 | clean (T18, R15) |
| Static IR drop | 2% on each rail at 1.25 x peak | the partition's drop with ideal supplies at its pins: 2.26 mV (0.19%); the top's drop with its real taps not measured (its sign-off did not reach ir) | open | `make core-signoff` (E14) | a706654 | 1.24% VDD_DEC, 1.03% VSS, 0.14% VDD |
| Scan shift, isolation, memory BIST on the final netlists | pass | scan shift: ten chains, longest 950 flops, 1,150 cycles, with both resets high and with `hresetn` asserted; isolation: 608 checks, 0 errors; BIST: every macro 2,560 writes and reads, done 15,378 cycles after `mbist_en` | met | T23 on E14, `make scan-shift`, `make isolation`, `make bist` | 039e166 | pass |
| Sign-off of both levels | SIGNOFF PASS | `vdec_core`: SIGNOFF PASS (28 passed); `vdec`: started on T23, 8 checks passed and crossings failed (two reset synchronizers unlisted in shift, since listed: `--only crossings` 28 of 28), stopped before the rest; the mutant draw leaves it open (25 of 30) | open | `make core-signoff` (E14), `make top-signoff` (T23) | a706654 (partition), a915635 (top) | SIGNOFF PASS, both levels |

## Outline

The outline was fixed at RTL freeze (commit 38cc7bb) from the synthesized
area at 52% utilization: both levels 1,944,582 um2 (partition cells 729,238
um2 and strip cells 20,531 um2 with flip-flops at their scan twin's area,
SRAMs 1,194,813 um2), die 2,797.44 x 1,398.60 um (370 rows), core 2,757.12 x
1,360.80 um (51.8%), strip 34 rows (128.52 um), partition 2,757.12 x
1,220.94 um. The supply taps (VDD_DEC at six points on the south edge, VDD
at four in the strip, VSS at three in each) stand in
`signoff/vdec.common.toml` under `[power]`, and the derivation is in
`doc/floorplan.rst`. The outline is locked, so release 1.2's larger RTL
places at a higher utilization in the same outline (runs Q1 and Q5).

## Running

The test command, which CI runs, is

    make test

It checks the RTL with Verilator lint, holds design.json to `rtl/` and to the
bench runs of `tb/bench.mk` (`make design-files-check`), runs the model self-test and the bench, runs
`signoff run --only lock,design,bench,coverage` and the mutants on the top,
`make sram-test-mode` (no SRAM's BIST or functional enable rises in test
mode, and a word written before a shift keeps its value) and `make
scan-tb-rtl`, takes the partition through global placement and holds it to
its constraint, floorplan and scan checks, and runs `signoff run --early` on
each level. The RTL checks run beside the partition's synthesis and
placement. A clean-clone rehearsal of commit a915635 (empty HOME, eight
threads for the flow, beside the partition's sign-off) took 27 minutes (9ec7da2's, with nothing else running, 22), most of it in
the compilation of the testbench for the bench, coverage and mutant runs. `make bench` runs the twelve bench runs alone.

`make signoff` rebuilds both levels to GDS from a clean checkout and runs
the sign-off of each level, recording its figures in `runs/signoff.csv`,
and the project's own checks. It has not been run whole on release 1.2: this commit's figures come from its steps run one at a time (runs/vdec_r15_1.rst), where the ECO stage took 52 minutes and the partition's sign-off 2 h 13 min. Its
run for release 1.0.1 (R15 and T18, commit d42770b, eight threads,
runs/vdec_signoff_2.rst) took 2 h 29 min: `make core-finish` takes
the partition to GDS (43 min), `make core-eco` repairs the routed partition
as a stage of its own and writes the variant `eco`, the partition of record
(two rounds), which `make core-eco-gds` streams (25 min for both). `make
signoff-levels` then runs the partition's sign-off (`make core-signoff`,
12 min) beside `top-chain` (5 min: `make core-abstract` writes the views of
that variant one corner a session, from the flow's constraints with
`test_mode` timed, and `make top-finish` builds the top on them) and the
project's checks of the final netlists (8 min at most, seven side by side),
then the top's sign-off (`make top-signoff`, 67 min, most of it in the
latch-up deck, which runs flat on one thread over the whole die), which
reads the partition's report. Each step has its log and status in
`build/signoff/steps`. The summary judges each level by the verdict line of
its sign-off run, since the command exits 0 on SIGNOFF OPEN, and every other
step by its status: the target fails unless both levels give SIGNOFF PASS
and every check passed (`scripts/signoff_summary.py`; `make
signoff-summary-cases`, run in CI, shows it failing an OPEN verdict and a log
without a verdict). The sign-off runs have fixed thread counts, `-j 4` for
the partition and `-j 1` for the top, whose mutant proofs run under a fixed
processor-time limit (that run of R15 and T18 used the command's default).
`make signoff-levels` alone restarts from the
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
| `eco/` | ECO 1 (release 1.1): patches of the RTL, model and bench, planted faults, the stage's make files; outside the build, run at commit 041d430 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both levels and of ECO 1 with their common settings, the locked limits and the open items |
| `runs/` | run table and records |
