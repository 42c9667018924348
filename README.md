# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![The block (T18 on R15): the strip at the north, the partition below with its 14 SRAMs](runs/img/vdec_route.png)

**Release 1.0.1 is signed off at both levels.** Its release runs
(`signoff run --release`, commit 1b2166b, on the databases of R15 and T18)
gave `SIGNOFF PASS vdec_core: 29 passed` at `-j 4` in 34 min and `SIGNOFF
PASS vdec: 31 passed` at `-j 1`, alone on the machine, in 2 h 4 min, every
recorded figure unchanged (runs/vdec_signoff_3.rst). Release 1.0
(d6b3ab9) was not signed off, its top's release runs having failed on the
mutant draw alone. Release 1.0.1 changed no RTL, constraint, flow script or
database: the top now carries the partition at R15's sign-off power, and
`make signoff` judges each level by its verdict line.

**Release 1.1 (ECO 1) is not signed off.** The partition passed its release
run; the top's release run failed on the mutant draw alone, whose proof of
an equivalent survivor the command stopped at its fixed processor limit (a
`tool:` row in `signoff/pending`), and a whole `make signoff` whose top step
passes is still to be made. ECO 1 is the first change to
the released block: the boundary strength's vertical vector threshold falls
from 4 to 2 quarter samples, since one field row is two frame rows
(doc/eco1.rst). It is made as an ECO on the routed partition of release
1.0.1 (R15), whose RTL, scripts and constraints stay frozen: the RTL, model
and bench changes are patches in `eco/eco1`, the changed registers come from
comparing two syntheses (`u_mvp.left_far[1:0]` and `u_mvp.top_far[1:0]`, no
other), and only the 76 gates whose function the database lacked were added.
Its figures, from the runs named (runs/vdec_eco1_signoff_1.rst,
runs/vdec_eco1_signoff_2.rst):

- `vdec_core-eco1` (X5): **SIGNOFF PASS, 32 passed** in the release run of
  commit 5b0873f at `-j 4`, nothing else running. Setup +0.185 -> +0.134
  ns, hold +0.034 -> +0.032 ns, 73.28 mW, DRC and LVS clean, the four planted
  faults of the threshold caught by the bench.
- The ECO's targets, from the 76 new gates: cells added 79 (at most 84),
  removed 65 (76), resized 6 (8), moved 2 (2), nets rerouted 328 (608).
- The changed cone (`make eco1-after`, stage extraction, func mode, slow
  corner): worst setup from `result` 1.339 -> 0.353 ns, `final_mv` 1.440 ->
  0.573, `corner_mv` 1.544 -> 0.384, `left_list` 1.608 -> 0.550, `top_list`
  1.077 -> 0.160; hold from those points 1.019 -> 1.090 ns at the least
  (slow), 0.367 -> 0.387 ns (fast). The partition's worst setup path lies
  outside the cone and lost 62 ps to coupling onto new and rerouted wires.
- `vdec-eco1` (T19, T18 with `u_core` on the ECO's abstract): **SIGNOFF
  FAIL, 31 passed, failed: mutants** in its release run at `-j 1`, nothing
  else running (commit bd9b7c9, 17:52 to 20:12 UTC, on the databases of the
  `make signoff` below). Every other check passed, DRC, `frozen` (every item
  and layer of T18 kept) and the record (20 of 20) among them: setup +0.432
  ns, hold +0.016 ns, 76.15 mW. The draw caught 25 of 30 (83.3%, at least
  85): survivor 32, the deblocking filter's rounding-constant mutant that
  changes no output (`make mutant-equivalence`) and that the ECO does not
  touch, was left undecided when the command's `prlimit --cpu=20` stopped
  its proof; the recorded run of fac37b5 decided it (26 of 30). It stands
  as the `tool:` row `vdec-eco1:mutants:all`. The recorded run passed 30
  checks with DRC left out, and DRC alone passed (0352dd5).
- `make signoff` of a clean clone of bd9b7c9 (runs/vdec_eco1_signoff_2.rst)
  rebuilt release 1.0.1's databases of both levels, whose DEF, netlists and
  abstract equal release 1.0.1's byte for byte (`make release-match`, 5
  files), repeated the ECO stage's counts and timing
  line for line, and passed every step but the last: `SIGNOFF PASS
  vdec_core-eco1: 30 passed`, the project's seven checks on the ECO's
  netlists, and the top's views and variant. Its top sign-off step stopped
  at once, since that run asked for `--record` and `--release` together,
  which the command refuses.
- The project's checks pass on the ECO's netlists (`make eco1-checks`);
  `make handoff` writes the ECO's 25 views.

Both levels were built and judged by one `make signoff` of a clean clone of
commit d42770b, eight threads (runs/vdec_signoff_2.rst): the partition R15
(synthesis to GDS, the ECO stage's two rounds) and the top T18 built on
R15's views. Every figure in the table below comes from that run unless its
row names another run and commit.

- `vdec_core` (R15): **SIGNOFF PASS**, 27 checks passed; setup +0.185 ns,
  hold +0.034 ns, 73.27 mW, DRC (590 rules of the kit's main decks; the
  extra rules are left out over 10,000 cells, as the command does at a
  release; the kit's density rules were not run at either level), LVS, IR
  drop, clocks and electrical limits. Its release run for release 1.0
  (`signoff run signoff/vdec_core.toml --release`, same databases, commit
  d42770b) also gave SIGNOFF PASS, 28 checks passed.
- `vdec` (T18): **SIGNOFF PASS**, 29 checks passed; setup +0.472 ns, hold
  +0.020 ns, 83.04 mW with the partition carried at an earlier figure (76.14
  mW at R15's 73.27 mW in the top's recorded run of commit bdef0ee,
  runs/vdec_signoff_3.rst), DRC (862 rules of the main and extra decks, latch-up
  included, 0 markers), LVS, both outline goals (3,912,500 um2, aspect
  2.0002), and the mutant draw, 26 of 30 (86.7%), with the command's proof
  deciding survivor 32 equivalent.
- The project's own checks of the same run all pass: `flat-timing`,
  `clock-report`, `scan-shift`, `isolation`, `bist-netlist`, `bist-power`,
  `upf-check` and `wells-check`. `runs/signoff.csv` holds the partition's
  figures that `--record` wrote in that run and the top's from its recorded
  run of bdef0ee.

**The mutant row.** `vdec:mutants:all` stays in `signoff/pending` as a
`tool:` row, since the command decides survivor 32 (a rounding constant of
`rtl/vdec_dbf_edge.sv` whose change alters no output, as `make
mutant-equivalence` shows over every operand set) only when its proof ends
within a fixed processor limit of 20 s, which `patience` does not scale. It
was decided in T18's sign-off run, its recorded run and the release run of
1.0.1, where the draw is 26 of 30 (86.7%), and left undecided, 25 of 30
(83.3%) against 85%, in both release runs of release 1.0 and in a clean-clone
`make signoff` on another machine, all beside other work.

R15 reproduces the earlier partitions R13 and R14 of the same flow to the
last digit (runs/vdec_core_closure_2.rst, runs/vdec_signoff_1.rst). The
closure pass that made it (runs/vdec_core_closure_1.rst and
runs/vdec_core_closure_2.rst) changed two parts of the partition's RTL,
built the clock as one tree for each band between the macro rows, led the
SRAM clocks from their own band, and made the ECO stage converge in bounded
rounds on routed parasitics.

## Targets and results

| Target | Specification | Result | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, bi-predicted, every edge filtered | at most 686 cycles a macroblock | 577 cycles (three lanes), the bench's `workload` run in sign-off | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| Header to filtered samples | at most 4 slots | 1,937 cycles, 3.36 slots | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| Vector loop | at most 8 cycles | 7 | closed | R15, T18 (runs/vdec_signoff_2.rst), bench, every run | d42770b |
| Bench runs on RTL and netlists | all pass | 11 of 11 on RTL (with the longer `mbist` run); the sign-off's gate-level simulation of the top passes all eleven runs on the synthesized and final netlists, each from four initial states | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| Mutants caught | 85% of 30, 70% of 20 | top draw 26 of 30 (86.7%) and 18 of 20 (90%) in the release run of 1.0.1, the command's proof deciding survivor 32; 25 of 30 (83.3%) in runs where the proof is left undecided (the `tool:` row above); partition draw 26 of 30 (86.7%), 18 of 20 (90%) | closed at release 1.0.1 (`tool:` row stands, see above) | R15, T18 release runs (runs/vdec_signoff_3.rst) | 1b2166b |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | +0.117 ns with timing-driven placement and the wire capacitance fitted to the sign-off extraction (R4's flow: -0.235 ns) | closed | R7, `make core-timing` | a2ec176 |
| Cells, both levels | about 32,000 (an estimate of the plan) | an estimate from synthesis at `LANES` = 3: 39,062 logic cells in the partition (vector predictor 13,962, deblocking filter 11,405, interpolator 7,983, output formatter 2,019, tile manager 1,904, parser 848, BIST 205, the rest 736) and 1,212 in the strip, 40,274 in all. The block is larger than planned because each of the vector predictor's four candidates has its own scaling multipliers, so that no wide multiplexer stands before shared arithmetic, and the filter is larger than estimated (runs/lanes.rst) | estimate | R7, T13, `scripts/count_cells.py --units` | a2ec176, 581a7a7 |
| Outline | die area 3,912,400 to 3,912,600 um2, aspect 1.99 to 2.01 | 2,797.44 x 1,398.60 um: 3,912,500 um2, aspect 2.0002 | closed | T18 | d42770b |
| Partition routed | no overflow, clean DRC | global route overflow 0, router markers 0; after the ECO stage's two rounds, sign-off DRC (main decks, 590 rules; the extra rules left out over 10,000 cells), LVS, antenna and routing pass; the kit's NWell rules on the full layout pass (`make wells-check`) | closed | R15 | d42770b |
| Top routed | no overflow, clean DRC | sign-off DRC (main and extra decks, 862 rules, latch-up included, 0 markers), LVS (90,982 instances, 2,429 nets, 498 ports), antenna and routing pass | closed | T18 | d42770b |
| Setup and hold of the partition, every mode, slow and fast | clean | setup +0.185 ns, hold +0.034 ns; slew, capacitance, fanout and clock checks clean, port skew 0.476 ns against 0.5 ns (0 of 415 port registers over) (E8 before the closure pass: setup -0.654 ns, hold -0.108 ns) | closed | R15 | d42770b |
| Setup and hold of the top, every mode, slow and fast | clean | setup +0.472 ns, hold +0.020 ns (at `hdr_data[9]` into the partition, fast corner), on R15's views | closed | T18 | d42770b |
| Timing across both levels | clean | `make flat-timing` passes in func, func_off, shift and bist at the slow and fast corners: worst setup +0.343 ns, worst hold +0.017 ns; the top leads u_core/clk by 2.536 ns against the partition's mean insertion of 2.506 ns (`make clock-report`) | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| RTL coverage | 90% of lines and branches | 99.3% of lines (2,466 of 2,483), 98.1% of branches (1,016 of 1,036) | closed | R15 | d42770b |
| Scan shift through every chain | all ten chains | pass on the final netlists (815 flops in chains 0 to 6, 814 in chain 7, 54 and 119 in the strip's chains, 1,015 shift cycles) | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| Four-state isolation simulation | outputs at clamp value, registers kept, output as the model after power-up | pass on the final netlists, 608 checks, 0 errors | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| Static IR drop | 2% on each rail at 1.25 x peak | both levels added and scaled to 1.25 times the workload's peak slot: VDD_DEC 1.24%, VSS 1.03%, VDD 0.14% (estimates; derivation in doc/floorplan.rst, section Static IR drop). The sign-off `ir` check, at the workload's average power: partition 0.18% on VDD_DEC and VSS (R15), top 0.58% on VDD_DEC, 0.45% on VSS, 0.09% on VDD, with the partition carried at R15's 73.27 mW (the top's recorded run on T18's databases at commit bdef0ee) | closed | R15, T18 (runs/vdec_signoff_3.rst) | d42770b, bdef0ee |
| Memory BIST on the final netlist | passes on 14 macros | pass: `make bist-netlist` (15,378 cycles, 2,560 writes and reads a macro), and the bench's `mbist` run on the final netlist (sign-off `gatesim`) | closed | R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| BIST power against the workload | below the workload's peak (design review R12) | 0.93 times the peak slot (BIST group 2 94.00 mW against 101.21 mW in message 6; macros 45.17 mW against 34.04 mW), idle macros not toggled (E8's final netlists before the RTL change: 1.01). Estimates at the typical corner | closed | `make bist-power`, R15, T18 (runs/vdec_signoff_2.rst) | d42770b |
| ECO 1 tests | patched bench passes; the frozen RTL and four planted faults fail it | 11 of 11 runs pass on the patched copy; the frozen RTL fails the threshold case; the four faults each fail the bench in the sign-off's own copies | closed | X5 (runs/vdec_core_eco1_1.rst, runs/vdec_eco1_signoff_1.rst) | 5b0873f |
| ECO 1 counts | bounded from the 76 new gates | cells added 79 (at most 84), removed 65 (76), resized 6 (8), moved 2 (2), nets rerouted 328 (608) | closed | X5, release run | 5b0873f |
| ECO 1 partition timing, every mode, slow and fast | clean, slack from each start point reported | setup +0.134 ns, hold +0.032 ns; from `result`, `final_mv`, `corner_mv`, `left_list`, `top_list` at least +0.160 ns setup and +0.387 ns hold | closed | X5, release run | 5b0873f |
| ECO 1 top | every check of its configuration, layout unchanged | 30 checks in a recorded run (setup +0.432 ns, hold +0.016 ns, frozen 23 of 23), DRC alone (862 rules, 0 markers); release run: 31 passed, failed: mutants (25 of 30, survivor 32's proof stopped by the command's processor limit, `tool:` row `vdec-eco1:mutants:all`) | every check closed in two runs; release open (`tool:` row) | T19 (runs/vdec_eco1_signoff_1.rst, runs/vdec_eco1_signoff_2.rst) | fac37b5, 0352dd5, bd9b7c9 |
| Release 1.1 | SIGNOFF PASS of both ECO levels in `make signoff` and `--release` | release runs: partition SIGNOFF PASS, 32 passed (5b0873f); top SIGNOFF FAIL, 31 passed, failed: mutants, 25 of 30 with survivor 32's proof stopped by the command's processor limit (`tool:` row, bd9b7c9). `make signoff` of bd9b7c9: partition SIGNOFF PASS, 30 passed, checks pass, base rebuilt bit for bit; its top step stopped on `--record` with `--release` | open: top's mutant draw (`tool:` row), a whole `make signoff` with the top's step | X5, T19 (runs/vdec_eco1_signoff_2.rst) | 5b0873f, bd9b7c9 |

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
`signoff/vdec.common.toml` under `[power]`, derived there from the top's grid. The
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
(empty HOME, eight threads for the flow) took 11 minutes on commit 32d113a
beside the top's release run (runs/vdec_signoff_2.rst). `make bench` runs the eleven
bench runs alone.

`make signoff` rebuilds release 1.0.1's databases of both levels from a
clean checkout, checks them against the sums in `runs/release_1_0_1.sha256`
(`make release-match`), runs ECO 1's stage (`make eco1-partition`) and the
top's ECO variant, and signs off both ECO levels with the project's checks
on their netlists (`make eco1-signoff-levels`, steps in `build/eco1/steps`);
its run of bd9b7c9 passed every step but the top's sign-off, which stopped
on a flag of that run (runs/vdec_eco1_signoff_2.rst), in 2 h 32 min up to
the top's sign-off. `make signoff-base` is the sign-off of release
1.0.1 alone, as described next. It rebuilds both levels to GDS from a clean
checkout and runs the sign-off of each level, recording its figures in
`runs/signoff.csv`, and the project's own checks. Its run for R15 and T18 (commit d42770b, eight
threads, runs/vdec_signoff_2.rst) took 2 h 29 min: `make core-finish` takes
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
repaired partition of release 1.0.1. The ECO stage runs
rounds, each on the routed parasitics that the round before left, until
the partition is clean, a round gains nothing or fails its own check, or
after three; the last round that passed becomes the variant `eco`. `make
core-eco-cases` feeds the ECO's check a bad input. `make core-abstract` also
measures the partition's mean clock insertion, from which the top feeds the
partition's clock pin. `make handoff` writes ECO 1's
views for chip integration into `build/handoff` with a manifest (`make
handoff-base` those of release 1.0.1), and checks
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
| `eco/` | ECO 1: patches of the RTL, model and bench, planted faults, the stage's make files |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of release 1.0.1 and ECO 1 with their common settings, the locked limits and the open items |
| `runs/` | run table and records |
