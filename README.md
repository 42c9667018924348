# Blaine-VDEC

Blaine-VDEC is the AVS+ interlaced-field inter-prediction and deblocking block of
an HD set-top decoder. It predicts motion vectors, fetches reference tiles,
interpolates and reconstructs each macroblock, deblocks it along field rows and
sends the filtered samples east. It is built in IHP SG13G2 at 140 MHz with 14
single-port SRAMs, in two levels: an always-on strip (`vdec`, supply VDD) with the
AHB-Lite registers, the clock-domain crossing and the clamps, and the hardened
partition `vdec_core` on the switched supply VDD_DEC.

![vdec_core after global placement](runs/img/vdec_core_place.png)

The design is **not signed off**. It passes its bench on RTL and has been
placed, short of the placement timing target; routing, GDS and the sign-off
run of both levels are still to come.

## Targets and results

| Target | Specification | Result | Run | Commit |
|---|---|---|---|---|
| Throughput, bi-predicted, every edge filtered | at most 686 cycles a macroblock | 577 cycles (three lanes) | bench `workload` | 8ddc1fb |
| Header to filtered samples | at most 4 slots | 1,937 cycles, 3.36 slots | bench `workload` | 8ddc1fb |
| Vector loop | at most 8 cycles | 7 | bench, every run | 8ddc1fb |
| Bench runs on RTL | all pass | 11 of 11 | `make bench` | 8ddc1fb |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30 (86.7%), 18 of 20 (90%) | `signoff run --only bench,goals,mutants` | 4f00afd |
| Placed timing of `vdec_core`, slow corner | worst slack no worse than -0.36 ns | -2.42 ns on register paths, -2.27 ns on reset recovery, on the widened outline (open) | runs/vdec_core_place_4.rst | 8ddc1fb |
| Cells, both levels | about 32,000 | 38,250 (partition) + 1,205 (strip) logic cells after synthesis | runs/vdec_core_place_4.rst, runs/lanes.rst | 8ddc1fb, strip 7fb287a |
| Setup and hold, every mode, slow and fast | clean | not run | | |
| Static IR drop | 2% at 1.25 x peak (top 1.1%, partition 0.5%) | not run | | |
| Four-state isolation simulation | outputs at clamp value | not built | | |
| Memory BIST on the final netlist | passes on 14 macros | RTL only | bench `mbist` | 8ddc1fb |

## Running

The test command, which CI runs, is

    make test

It checks the RTL with Verilator lint and the bench, runs `signoff run --only
lock,design,bench` on the top, takes the partition through global placement and
holds it to its constraint, floorplan and scan checks, and runs `signoff run
--early` on each level. `make bench` runs the eleven bench runs alone.

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `/opt/orfs/flow`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, unit channels, floorplan and power plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | transaction-level reference model |
| `tb/` | self-checking testbench `vdec_tb` and its open items |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table and records |
