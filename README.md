# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![vdec_core routed, with fill](runs/img/vdec_core_route.png)

The design is **not signed off**. The partition of record (E5) is the routed
partition R3 after three rounds of the ECO stage. Its sign-off run passes
DRC (590 rules of the kit's main decks), LVS, routing, antenna, equivalence,
crossings, gate-level simulation, power (80.2 mW) and IR drop (0.42%), and
is open on slack (setup -0.020 ns on 5 endpoints, hold -0.14 ns in func and
-0.25 ns in shift on 2 to 11 endpoints), on slew and capacitance at 7 and 36
pins, and on clock-pin slew at two registers. The top of record (T10) is
built to GDS on the frozen strip and E5's views. Its timing misses setup by
0.093 ns on 9 endpoints of the link control and meets hold in every mode.
Its whole sign-off run passed LVS, IR drop, power and 21 other checks, but
its DRC had not finished, held up by the latch-up deck, which runs flat on
one thread over the whole die (runs/vdec_top_3.rst). Flat timing
across both levels still misses (setup -0.74 ns, hold -1.56 ns in shift).
The open items are in `signoff/pending`.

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
| Partition routed | no overflow, clean DRC | global route overflow 0, router markers 0, antennas 0; sign-off DRC (main decks, 590 rules; the extra rules left out, as at a release over 10,000 cells), LVS and routing pass | closed | runs/vdec_core_eco_2.rst (E5) | d54c995 |
| Setup and hold of the partition, every mode, slow and fast | clean | setup -0.020 ns (func, slow, 5 endpoints); hold -0.138 ns (func, slow), -0.157 ns (func, fast), -0.254 ns (shift, slow) | open | runs/vdec_core_eco_2.rst (E5) | d54c995 |
| Setup and hold of the top, every mode, slow and fast | clean | setup -0.093 ns (func and bist, slow, 9 endpoints); hold +0.051 ns | open | runs/vdec_top_3.rst (T10) | d54c995 |
| Timing across both levels | clean | func slow setup -0.735 ns, hold -0.586 ns; shift slow hold -1.555 ns, on the final netlists and SPEFs | open | runs/netlist_sims_2.rst (E5, T10) | d54c995 |
| RTL coverage | 90% of lines and branches | 99.1% of lines, 97.8% of branches, on the frozen RTL | closed | `make function` (CI rehearsal) | aa6b803 |
| Scan shift through every chain | all ten chains | pass on the final netlists of both levels (805 to 819, 54 and 119 flops) | closed | runs/netlist_sims_2.rst (E5, T10) | d54c995 |
| Four-state isolation simulation | outputs at clamp value, registers kept, output as the model after power-up | pass on the final netlists of both levels, 608 checks | closed | runs/netlist_sims_2.rst (E5, T10) | d54c995 |
| Static IR drop | 2% at 1.25 x peak (top 1.1%, partition 0.5%) | partition 0.42% at the workload's 80.2 mW (E5); top 0.64% on VDD_DEC with the partition's power, 0.49% on VSS, 0.10% on VDD, fed at the chip's taps (T10) | closed | runs/vdec_core_eco_2.rst (E5), runs/vdec_top_3.rst (T10) | d54c995 |
| Memory BIST on the final netlist | passes on 14 macros | pass: `make bist-netlist` on the final netlists of both levels, and the bench's `mbist` run on the partition's final netlist (sign-off `gatesim`) | closed | runs/netlist_sims_2.rst (E5, T10) | d54c995 |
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
has not been run end to end. Its steps have been run one by one: `make
core-finish` takes the partition to GDS (R3), `make core-eco` repairs the
routed partition as a stage of its own and writes the variant `eco`, the
partition of record, which `make core-eco-gds` streams, `make core-abstract`
writes the views of that variant one corner a session, and `make
top-finish` builds the top on them. `make signoff` runs one ECO round, while
E5 is the third of a series (runs/vdec_core_eco_2.rst), so it does not
rebuild E5 exactly, and it stops where the ECO's own check fails, as it did
in each of those rounds. `make core-eco-cases` feeds the ECO's check a bad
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
