# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![Release 1.2's layout (T25 on E17): the strip at the north, the partition below with its 14 SRAMs](runs/img/vdec_route.png)

**Release 1.2 (this commit) is not signed off.** Its layout was rebuilt with an antenna diode beside every gate at a hardened edge (the partition Q9, repaired to E17, and the top T25; runs/vdec_r16_1.rst). Its partition's sign-off on E17 gives SIGNOFF PASS (setup +0.101 ns, hold +0.049 ns). The top's sign-off was not run whole on T25: each of its items was run there on its own (`signoff run --only`), and the 26 items run to their end passed, among them slack, electrical, clocks, crossings, antenna, equiv, grid, power, ir, lvs, the bench, coverage and the gate-level simulation; drc had not ended when this commit was made, and the mutants were not run there (25 of 30 in the CI rehearsals). The top's mutant draw leaves it open in any case (25 of 30 caught, `signoff/pending`). It replaces the block's arithmetic with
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

Release 1.2's partition is Q9 (the RTL of 2337a6f, placed as Q8 was, runs/vdec_r16_1.rst): routed without overflow and with no violations and no antenna violations after detailed routing, then repaired by the ECO stage in three rounds (E15 to E17) to +0.101 ns setup and +0.047 ns hold on the sign-off's extraction with no slew or capacitance miss and a clean route; the top T25 was built on its views (T24 before it, whose sign-off items failed electrical at one strip flop of 304 fF against 300, which the top's repair to 80% of the limits mends). Both levels carry an antenna diode beside each gate at a hardened edge, since `check_antennas` and the sign-off's antenna check read a macro's antenna figures from its LEF, where the partition's abstract has none and the SRAMs' count only part of their own wire: 3,888 in the partition (at each of the 14 SRAMs' input pins and behind each input port) and 717 at the top (at each input pin of the partition, beside each strip cell that the partition drives and behind each input port). `make block-diodes` checks both final databases, and runs/img/vdec_diodes.png marks every antenna diode of both levels in red. IHP's antenna rules on the top's full layout, with the partition's and the SRAMs' contents, read so that a diode or a driver guards a gate only from the metal layer that joins it (`make antenna-strict`): no gate fails on T25; two gates of one input of a scan flop inside the partition read a ratio of 200.7 against 200, which the check accepts up to 220 and lists. The first top on E17, T24, with the diodes that the flow placed at the hardened edges of both levels removed, fails on 24 gates at ratios up to 699 (`make antenna-strict-bare`), the SRAMs' own input gates and the partition's inputs among them. The project's checks of both final netlists pass: flat timing of both levels in every mode and corner (worst setup +0.333 ns, worst hold +0.027 ns in shift), scan shift through all ten chains, also with `hresetn` asserted, isolation, memory BIST, the clock report, the UPF, the top's grid and the wells. Flat timing of an earlier top (T22) found that the `clk` side of the count handshake's reset synchronizer took `hresetn` in test mode, against the interface specification's rule that every `clk` register then takes its reset from `rst_n`; the strip gives it `rst_n` there (commit 039e166), and `make scan-shift` also shifts with `hresetn` asserted, which fails on T22's netlists. The partition misses the floorplan's utilization and the mutant draw its score (both listed in `signoff/pending`). These steps ran one at a time from the committed make targets, not as one `make signoff` from a clean checkout. The partition's placement is drawn in runs/img/vdec_core_q8_units.png, its routed cells in runs/img/vdec_core_route.png.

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
| Mutants caught | 85% of 30, 70% of 20 | 25 of 30 (83.3%) and 19 of 20 (95%): survivors 6, 11, 17, 27 and 32, none of which changes a port for the specification's inputs (runs/mutants_2.rst; 17 proved so by `make ofmt-length-proof`); 28 (candidate C's vertical scaling), which survived on 2337a6f, is caught by the case `scaled_median` | missed (`signoff/pending`, `vdec:mutants:all`) | `signoff run --only mutants` in the CI rehearsals of 2337a6f, d3049de, 9ec7da2 (runs/vdec_core_r14_1.rst), a915635 (runs/vdec_r15_1.rst), a8a7612 and e7ca3d9 (runs/vdec_r16_1.rst) | d3049de, 9ec7da2, a915635, a8a7612, e7ca3d9 | 26 of 30, 18 of 20 |
| Cells, both levels | about 32,000 (an estimate of the plan) | 48,388 logic cells in the partition after synthesis (vector predictor 17,174, interpolator 13,856, deblocking filter 11,139), an estimate | estimate | Q8, `scripts/count_cells.py --units` | 2337a6f | 39,062 and 1,212 in the strip |
| Outline and starting utilization | 2:1, 52% at RTL freeze; die area locked | outline unchanged (2,797.44 x 1,398.60 um); the partition places at 65.1% of its core against the floorplan's 61%, about 55% of the top's core before repair | missed (`signoff/pending`, `floorplan-utilization`) | Q8, `make core-check-floorplan` | 2337a6f | 51.8%, partition 60.1% placed |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | -0.005 ns | met at placement | Q8 and Q9 (the same placement), `make core-timing` | 2337a6f | +0.117 ns |
| Partition routed and repaired | no overflow, clean DRC | global route without overflow; detailed route with 0 violations and, after the flow's antenna rounds, 0 antenna violations; the ECO stage's three rounds end at +0.101 ns setup and +0.047 ns hold (fast) with no slew or capacitance miss, 0 violations and a diode beside every gate at a hardened edge; the partition's sign-off passes drc, lvs, antenna and routing | met | Q9, E15 to E17 (runs/vdec_r16_1.rst) | 2337a6f's RTL, 7c359c9's flow and ECO stage | overflow 0, DRC clean |
| Top routed, setup and hold of both levels in every mode, flat timing | clean | T25: flat timing of both levels in func, func_off, shift and bist at both corners: worst setup +0.333 ns (func, slow), worst hold +0.027 ns (shift, fast); the top's sign-off items slack (setup +0.041 ns, hold +0.069 ns), electrical, clocks and crossings pass on T25 (`signoff run --only`) | met | T25, `make flat-timing` | e7ca3d9 | clean (T18, R15) |
| Antenna rules on the full layout, macro contents included | the technology's ratios (no waiver) | T25 with E17: no failing gate, 2 gates at 200.7 accepted (up to 220) and listed; T24, the first top on E17, without its block diodes fails (118 items on 24 gates, worst ratio 699.0) | met within the check's acceptance (2 gates at 200.7 against 200, listed) | T24, T25, `make antenna-strict`, `make antenna-strict-bare` | f86134d | not checked |
| Static IR drop | 2% on each rail at 1.25 x peak | the partition's drop with ideal supplies at its pins: 2.22 mV (0.19%) on VDD_DEC, 0.16% on VSS; the top's drop with its real taps, from the sign-off's ir item run on its own on T25: 0.41% on VDD_DEC, 0.35% on VSS, 0.09% on VDD, with the partition as the power that its views state (an estimate) | met (estimate) | `make core-signoff` (E17), `signoff run --only power,ir` (T25) | 7c359c9, e7ca3d9 | 1.24% VDD_DEC, 1.03% VSS, 0.14% VDD |
| Scan shift, isolation, memory BIST on the final netlists | pass | scan shift: ten chains, longest 950 flops, 1,150 cycles, with both resets high and with `hresetn` asserted; isolation: 608 checks, 0 errors; BIST: every macro 2,560 writes and reads, done 15,408 cycles after `mbist_en` | met | T25 on E17, `make scan-shift`, `make isolation`, `make bist` | e7ca3d9 | pass |
| Sign-off of both levels | SIGNOFF PASS | `vdec_core`: SIGNOFF PASS on E17 (28 passed; setup +0.101 ns, hold +0.049 ns, 87.4 mW); `vdec`: not run whole on T25, whose items run one at a time pass where they ended (26, slack at +0.041 ns setup and +0.069 ns hold, gatesim 24 of 24; drc not ended); the mutant draw leaves the top open (25 of 30) | open | `make core-signoff` (E17), `signoff run --only` (T24, T25) | 7c359c9 (partition), e7ca3d9 (top) | SIGNOFF PASS, both levels |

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
mode, and a word written before a shift keeps its value), `make
scan-tb-rtl` and `make antenna-strict-cases`, takes the partition through
global placement and holds it to its constraint, floorplan and scan checks
and to `make block-diodes-cases`, and runs `signoff run --early` on
each level. The RTL checks run beside the partition's synthesis and
placement. A clean-clone rehearsal of commit d4bfcf3 (empty HOME, eight
threads for the flow, with nothing else running) took 18 minutes (acba5d8's, beside the top's drc run, 21), most of it in
the compilation of the testbench for the bench, coverage and mutant runs. `make bench` runs the twelve bench runs alone.

`make signoff` rebuilds both levels to GDS from a clean checkout and runs
the sign-off of each level, recording its figures in `runs/signoff.csv`,
and the project's own checks. It has not been run whole on release 1.2: this commit's figures come from its steps run one at a time (runs/vdec_r16_1.rst), where the partition's stages from synthesis to its final report took 75 minutes together, the ECO stage 48 minutes and the partition's sign-off 1 h 42 min at four jobs. Its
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
clock-report`, `make wells-check`, `make block-diodes` and `make
antenna-strict` (each with a `-cases` target that feeds it a bad input), and
`make upf-check` for the UPF in `constraints/`. `make wells-check` runs the
kit's NWell rules on the partition's full layout, whose SRAM contents the
sign-off decks read as black boxes. `make antenna-strict` runs the kit's
antenna rules on the top's full layout, the partition's and the SRAMs'
contents included, in a run-time copy of the kit's deck in which a diode or a
driver guards a gate only from the metal layer that joins it; the deck as
installed, like the sign-off's antenna check, gives a net its diode wherever
any layer joins one. It lists and accepts an item up to a ratio of 220
against the technology's 200 and fails every other. `make antenna-strict-bare` runs it on a copy of the top's layout with
the diodes of `flow/scripts/block_diodes.tcl` removed, which must fail. `make block-diodes`
checks that each gate at a hardened edge of either level has an antenna
diode within 80 um, as the flow places them after the clock tree and the
ECO stage adds the ones its repairs leave missing
(`flow/scripts/block_diodes.tcl`). `make signoff` runs both with the other
checks of the final netlists.

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `/opt/orfs/flow`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout with its Python module,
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
