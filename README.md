# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![vdec_core routed, with fill](runs/img/vdec_core_route.png)

The design is **not signed off**. Both levels were built again from a clean
checkout with the steps of `make signoff`: the routed partition R4, one round
of its ECO stage (E8), its views one corner a session, and the top T12 on
them. The partition's whole sign-off run passes DRC (590 rules of the kit's
main decks), LVS, routing, antenna, equivalence, crossings, gate-level
simulation, mutants, power (80.2 mW) and IR drop (0.32%), and is open on
slack (setup -0.654 ns on 21 endpoints, hold -0.065 to -0.108 ns on 2 to 20),
on slew and capacitance at 3 and 6 pins, and on port skew and one clock
pin's slew (runs/vdec_core_eco_3.rst). A second ECO round (E9, which `make
signoff` does not run) took setup to -0.369 ns and nearly cleared the limits
but worsened hold at the slow corner, so it was not adopted. The top's timing
is met in every mode and corner (setup +0.180 ns, hold +0.061 ns).
Its whole sign-off run is open only on the mutant draw's `tool:` row and on
the partition's own open run (`levels`), and passes the other 28 checks,
DRC included (862 rules of the main and extra decks, latch-up among them,
0 markers, 2 h 6 min) with LVS and IR drop (0.64%) (runs/vdec_top_4.rst).
Flat timing across both levels misses by -0.323 ns of
setup inside the partition and -0.076 ns of hold. The open items are in
`signoff/pending`.

## Targets and results

| Target | Specification | Result | Status | Run | Commit |
|---|---|---|---|---|---|
| Throughput, bi-predicted, every edge filtered | at most 686 cycles a macroblock | 577 cycles (three lanes) | closed | bench `workload` | 0cd1224 |
| Header to filtered samples | at most 4 slots | 1,937 cycles, 3.36 slots | closed | bench `workload` | 0cd1224 |
| Vector loop | at most 8 cycles | 7 | closed | bench, every run | 0cd1224 |
| Bench runs on RTL | all pass | 11 of 11, with the longer `mbist` run | closed | `make bench` (CI rehearsals), partition run E8 | af24113 |
| Mutants caught | 85% of 30, 70% of 20 | top draw 25 of 30 (83.3%, open: one equivalent mutant that the proof leaves undecided, see below), 18 of 20 (90%); partition draw 26 of 30 (86.7%), 18 of 20 (90%) | open | `make mutants` (CI rehearsal), partition run E8 | af24113 |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | -0.235 ns with the wire capacitance fitted to the sign-off extraction (-0.141 ns in P6 with the platform's values, which read 28% low) | closed | CI rehearsal, `make core-timing` | aa6b803 |
| Cells, both levels | about 32,000 | 38,518 (partition) + 1,205 (strip) logic cells after synthesis | open | runs/vdec_core_place_5.rst, runs/lanes.rst | 0cd1224, strip 7fb287a |
| Partition routed | no overflow, clean DRC | global route overflow 0, router markers 0, antennas 0; sign-off DRC (main decks, 590 rules; the extra rules left out, as at a release over 10,000 cells), LVS and routing pass | closed | runs/vdec_core_eco_3.rst (E8) | af24113 |
| Top routed | no overflow, clean DRC | global route overflow 0, router markers 0; sign-off DRC (main and extra decks, 862 rules, latch-up included, 0 markers), LVS and routing pass | closed | runs/vdec_top_4.rst (T12) | c115359 |
| Setup and hold of the partition, every mode, slow and fast | clean | setup -0.654 ns (func and bist, slow, 21 endpoints); hold -0.065 ns (slow), -0.078 ns (typical), -0.108 ns (fast), in func, shift and bist | open | runs/vdec_core_eco_3.rst (E8) | af24113 |
| Setup and hold of the top, every mode, slow and fast | clean | setup +0.180 ns, hold +0.061 ns, on E8's views | closed | runs/vdec_top_4.rst (T12) | c115359 |
| Timing across both levels | clean | func slow setup -0.323 ns, hold -0.057 ns (slow) and -0.076 ns (fast) in every mode, on the final netlists and SPEFs | open | runs/vdec_top_4.rst (E8, T12) | 8b1b677 |
| RTL coverage | 90% of lines and branches | 99.3% of lines, 98.1% of branches, on the frozen RTL | closed | partition run E8 | af24113 |
| Scan shift through every chain | all ten chains | pass on the final netlists of both levels (805 to 819, 54 and 119 flops) | closed | runs/vdec_top_4.rst (E8, T12) | c115359 |
| Four-state isolation simulation | outputs at clamp value, registers kept, output as the model after power-up | pass on the final netlists of both levels, 608 checks | closed | runs/vdec_top_4.rst (E8, T12) | c115359 |
| Static IR drop | 2% at 1.25 x peak (top 1.1%, partition 0.5%) | partition 0.32% at the workload's 80.2 mW (E8); top 0.64% on VDD_DEC with the partition's power, 0.49% on VSS, 0.09% on VDD, fed at the chip's taps (T12) | closed | runs/vdec_core_eco_3.rst (E8), runs/vdec_top_4.rst (T12) | af24113, c115359 |
| Memory BIST on the final netlist | passes on 14 macros | pass: `make bist-netlist` on the final netlists of both levels, and the bench's `mbist` run on the partition's final netlist (sign-off `gatesim`) | closed | runs/vdec_top_4.rst (E8, T12) | c115359 |
| BIST power against the workload | below the workload's peak (design review R12) | 1.01 times the peak slot (group 2, 106.8 mW against 106.0 mW), an estimate at the typical corner on the final netlists | open | runs/vdec_top_4.rst (E8) | c115359 |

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
the sign-off of each level and the project's own checks; it takes hours.
Its steps were last run one by one in a fresh build folder (R4, E8 and T12,
eight threads for the partition and five for the top): `make core-finish`
takes the partition to GDS (1 h 40 min), `make core-eco` repairs the routed
partition as a stage of its own and writes the variant `eco`, the partition
of record (37 min), which `make core-eco-gds` streams, `make core-abstract`
writes the views of that variant one corner a session, and `make
top-finish` builds the top on them (5 min). The whole sign-off run takes
about 45 minutes for the partition and 2 h 10 min for the top, most of it in
the latch-up deck, which runs flat on one thread over the whole die. `make
signoff` runs one ECO round and stops where the ECO's own check fails.
`make core-eco-cases` feeds the ECO's check a bad
input. The project's own checks of the built design are `make scan-shift`,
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
