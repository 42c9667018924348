Release 1.2 with antenna diodes at every hardened edge (Q9, E15 to E17, T24, T25)
==================================================================================

The design files are those of commit a0b1d29 (release 1.2's RTL; the
partition's RTL is that of 2337a6f). The flow adds an antenna diode
(``sg13g2_antennanp``) beside each gate at a hardened edge, from commit
a8a7612 (``flow/scripts/block_diodes.tcl``): beside each input pin of a
macro (the 14 SRAMs in the partition, the partition at the top), beside each
cell input that an input port drives, and at the top beside each cell input
that the partition drives. The reason: ``check_antennas`` reads a macro's
antenna figures from its LEF, the partition's abstract has none and the
SRAMs' LEFs count only part of the wire inside them, so the flow and the
sign-off's antenna check cannot see a net that crosses such an edge.

Every step ran on this machine from the committed make targets at eight
threads (``NUM_CORES=8``), the partition from synthesis on a new build
folder, each step started by hand from the stage that changed. The
partition's clock tree (Q9's cts) ran with commit a8a7612, where a diode
counted as beside its gate within 50 um; the later steps ran with the reach
of 80 um of commit 5104ad9 and the ECO stage of commit 7c359c9.

A trial top (TQ9) on views of Q9's tree (``make core-abstract
ABSTRACT_SOURCE=4_cts ABSTRACT_VARIANT=base``, then the top to its clock
tree at four threads in a scratch folder, with the partition's clock
insertion given as 2.3 ns by hand) placed 717 diodes at the partition's edge
and left ten of them, behind input buffers at the crowded west edge, 50 to
61 um from their gates after two passes; the reach became 80 um (commit
5104ad9). Commit acba5d8, after these runs, writes the placement and
legalization of the diodes once for the tree, the ECO stage and the check
(``place_and_legalize_block_diodes``): the same steps, with up to two
retries after the tree where Q9's ran one.

Partition Q9
------------

Synthesis, floorplan and placement are those of Q8: ``make core-timing`` on
Q9's placement reads the same -0.005 ns (func, slow). Times: synthesis
1 min, floorplan 1 min, placement 9 min, clock tree 4 min, global route
13 min, detailed route 39 min (25 of them the first route, the rest two
antenna rounds), finish 5 min.

Clock tree: the post-tree repairs end at +0.096 ns setup and 434 hold
buffers (hold +0.050 ns on the flow's estimate); ``post_cts.tcl`` then adds
3,888 diodes (3,628 at SRAM inputs, 260 behind input ports), legalizes them
with the rest (average move 1.2 um, largest 109.7 um) and adds 6 more for
diodes that the legalizer had moved out of the 50 um reach. Design area
2.228 mm2 (67%). ``make block-diodes``' check on the tree's database: each of
3,888 gates has a diode within 80 um (median 16.4 um, farthest 45.4 um).

Global route: no overflow (Metal2 40.6%, Metal3 58.3%, Metal4 14.6%, Metal5
43.9% of their derated capacity). The stage's repairs reach -0.185 ns;
its full route after them reads -2.836 ns (TNS -62.5 ns), with slew
misses of up to 5.8 ns on nets that the full route took round the macro rows: the net from
``u_interp/_4685_`` to ``u_interp/_4692_``, 380 um apart on either side of
the SRAM rows at x = 1,580 to 1,640 um, has guides from y = 317 to 1,102 um
and 0.69 pF. Q8's stage ended at -0.301 ns on the same placement. Two
further full routes of Q9's global-route database, each in a session of
its own at the slow corner without the stage's repairs, read -1.262 ns
with the 3,894 block diodes and -1.791 ns without them, against the flow's
-2.836 ns: the diodes do not account for the detours, and one full route
after the repairs differs that much from the next. The repairs split 37 nets at SRAM
inputs (mostly ``A_BIST_DIN``), whose pins then had no diode within 80 um.

Detailed route: 0 violations; the flow's antenna repair after it found 237
antenna violations, then 19, then 0. Stock final report (both corners in
one session, flow mode): setup -1.91 ns (TNS -16.04), 27 hold misses, 22
slew, 22 fanout and 1 capacitance miss, design area 2.278 mm2.

The ECO stage (E15 to E17)
--------------------------

``make core-eco`` on Q9's final database, 48 minutes (15:22 to 16:10 UTC),
each round's figures on the sign-off's extraction::

    E15  308 cells added (75 of them diodes), 118 resized, 517 nets routed again, 0 router and 0 antenna violations
         func slow setup -2.668 -> -1.242 ns     func fast hold -0.125 -> 0.048 ns
         max slew 31 -> 4, max capacitance 7 -> 0, max fanout 22 -> 15
    E16  58 cells added, 5 resized, 139 nets routed again, 0 router and 0 antenna violations
         func slow setup -1.242 -> 0.101 ns      func fast hold 0.049 ns
         max slew 4 -> 0, max fanout 15 -> 13
    E17  0 resized, 96 nets routed again: setup 0.101 ns, hold 0.047 ns (fast), "round 3 gained nothing"

Each round's check found no gate at a hardened edge without a diode
(``block diodes missing 0``). E17 is the variant ``eco``, the partition of
record; ``make core-eco-gds`` wrote its final report (setup +0.30 ns, no
setup or hold miss, no slew or capacitance miss) and GDS in 4 minutes. The
13 fanout misses that the stage counts are drivers of eight cells and one or
more antenna diodes: two clock leaves with five sinks and four diodes at
SRAM clock pins, and eleven fanout buffers of the global route. The
sign-off counts fanout with antenna diodes aside, and ``make clock-report``
does so from commit 69c9dad.

``make block-diodes`` on E17: 3,888 gates at hardened edges, each with a
diode within 80 um (median 17.3 um, 95th percentile 36.8 um, farthest
80.0 um); 4,579 antenna diodes in the partition, the flow's own repairs
among them.

The tops T24 and T25
--------------------

``make core-abstract`` wrote the three views of ``eco`` one corner a
session and measured the partition's clock (7,578 registers, mean insertion
2.325 ns, slow); ``make top-finish`` built the top on them in under
3 minutes. ``post_cts.tcl`` added 717 diodes at the partition's edge: 260 at
its input pins, 202 beside the strip's cells that its outputs drive, 255
behind the top's input ports. The flow's antenna repair at global route
found 3 violations and left 0. T24's stock final report: setup +0.38 ns;
its hold misses are flow mode's removal check from ``hresetn`` (-2.11 ns),
which no sign-off mode times.

The top's sign-off items that need no partition report (``signoff run
signoff/vdec.toml --only``, each with its own folder) on T24: crossings
(28 of 28), placement, antenna, slack (setup +0.288 ns, hold +0.064 ns),
clocks (32 of 32), lock, size, structure, design, routing, macros,
parasitics, corners, constrained, exceptions and sdc passed; electrical
failed::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_linkctl/hdr_drop$_DFF_PN0_/Q 304 fF (at most 300)

(the same pin in func_off, shift and bist). That flop drives the clamps
1 mm west, and the flow's estimate had passed the net. From commit e7ca3d9
the top repairs capacitance and slew to 80% of their limits, as the
partition does. T25 is the top again from synthesis on the same views with
that change (3 minutes; 717 diodes as on T24); stock final report setup
+0.10 ns. On T25 electrical (37 of 37), slack (setup +0.041 ns, at
``u_linkctl/tiles_one`` from the port ``tile_valid`` through a string of six
``rebuffer`` cells of the flow's setup repair; hold +0.069 ns), clocks,
crossings, antenna and placement pass.

The project's checks on T25 and E17::

    block-diodes   partition 3,888 gates, top 717 gates (farthest 54.1 um), each with a diode within 80 um: PASS
    flat-timing    func slow: setup 0.333 ns, hold 0.096 ns     func fast: setup 1.413 ns, hold 0.047 ns
                   shift slow: setup 2.576 ns, hold 0.058 ns    shift fast: setup 5.239 ns, hold 0.027 ns
                   func_off and bist within 0.03 ns of func: PASS
    clock-report   largest clock fanout 8, none over, 32 antenna diodes on 14 clock nets set aside;
                   utilization 61.2% of the top's core (reported only): PASS
    upf-check      vdec: 4 commands accepted, 28 not checked, 0 failed
    top-check-grid 2 passed, 0 failed
    scan-shift     ten chains (948, 947, 947, 947, 950, 945, 947, 947, 56 and 121 flops), 1,150 cycles,
                   both resets high and with hresetn asserted: PASS
    isolation      608 checks, 0 errors, 5,055 cycles: PASS
    bist           mbist_done 15,408 cycles after mbist_en, every macro 2,560 writes and reads, 0 errors: PASS;
                   BIST group 2 draws 98.79 mW (macros 45.17 mW) against the workload's peak of
                   118.86 mW, ratio 0.83 (typical corner, an estimate)
    wells-check    9 rules, no marker on E17's full layout: PASS

On T24 the same checks had passed (flat timing func setup +0.359 ns, shift
hold +0.019 ns; isolation 608 checks, 0 errors; memory BIST done 15,408
cycles after ``mbist_en``, 0 errors, BIST group 2 at 98.79 mW against the
workload's peak of 118.86 mW, ratio 0.83, an estimate at the typical
corner).

Antenna rules on the full layout
--------------------------------

``make antenna-strict`` runs the kit's antenna deck in a run-time copy
(``scripts/antenna_strict.py``) in which each metal layer's ratio counts
unless a diode, or a driver's diffusion, of more than 0.16 um2 joins the
gate through that layer and the ones below; an Ant.b item up to a ratio of
220 is listed and accepted, every other item fails. The kit's deck as
installed gives a net its diode wherever any higher layer joins one.

Q9's partition before the ECO (``6_final.gds`` of the base variant, with
the SRAMs' layouts), 18 minutes at four threads::

    antenna-strict: PASS, 0 failing, 12 accepted up to 220, on vdec_core (8969932 poly shapes)
    accepted: the two gates of one input of u_mvp/g_factor[1].u_factor/factor3[1] (a scan flop),
              ratio 200.7 in each of Ant.b_Metal2 to Ant.b_TopMetal2

T25, the top's full layout with E17 and the SRAMs merged in, 33 minutes at
four threads beside other runs::

    antenna-strict: PASS, 0 failing, 12 accepted up to 220, on vdec (9860390 poly shapes)
    accepted: the same two gates in vdec_core, ratio 200.7, Ant.b_Metal2 to Ant.b_TopMetal2

T24 gave the same result (9,860,356 poly shapes). ``make
antenna-strict-bare`` on T24: a copy of its GDS without the 4,750 diodes
that ``block_diodes.tcl`` placed (4,033 in the partition, the ECO's among
them, and 717 at the top; every one found by cell, origin and orientation)
fails::

    antenna-strict: FAIL, 118 failing, 12 accepted up to 220, on vdec (9860356 poly shapes)
    Ant.b_Metal3 22, Ant.b_Metal4 to Ant.b_TopMetal2 24 each, worst ratio 699.0
    reported in the top cell: 14 gates in the strip, where the partition's outputs and the input ports
    arrive (worst 410.6 at Metal4), and 6 inside the partition's outline behind its input pins on the
    north edge (worst 408.6)
    reported in vdec_core: 2 gates inside the SRAM u_tmgr/u_tb2 (699.0) and 2 inside u_dbf/u_ur0 (229.3),
    besides the two accepted ones

so the block diodes are what the layout needs and the check sees their lack.

``make antenna-strict-cases`` (in CI) writes one gate of 0.26 um2 on 90 um2
of Metal2 with the klayout module: bare, and with a diode joined only
through Metal3, it fails Ant.b_Metal2 at 346.8; with the diode joined on
Metal1 it passes. ``make block-diodes-cases`` (in CI) fails the placed
partition, which has no block diodes yet (3,887 of 3,887 gates), passes it
once the same procedure has added and legalized them, and fails it read as
a final database, since its clock port has no tree yet.

Sign-off of the partition (E17)
-------------------------------

``make core-signoff`` (``signoff run signoff/vdec_core.toml -j 4 --record``)
on the variant ``eco``, 16:18 to 18:00 UTC beside the top's builds and
checks (placement 27 min, lvs 34 min, equiv 43 min)::

    SIGNOFF PASS vdec_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: bench_cycles_per_mb=572 bench_mb_latency_cycles=1917 bench_mv_latency_cycles=8 synth_cells=51677
             cell_area_um2=1.0895e+06 wire_length_um=5.2783e+06 power_mw=87.393 period_ns=7.142
             setup_slack_ns=0.10085 hold_slack_ns=0.049417 timed_endpoints=83572 exceptions=8 excepted_endpoints=892
    ir     0.185% (2.22 mV) on VDD_DEC, 0.156% (1.87 mV) on VSS, static with ideal supplies at its Metal5 pins

The run wrote its figures to runs/signoff.csv.

The top's sign-off (T25)
------------------------

Not run whole. Each item was run with ``signoff run signoff/vdec.toml
--only`` into a folder of its own, beside the partition's sign-off and
without its report where the item does not read it:

- on T25: crossings (28 of 28), placement, antenna, slack (84 of 84; setup
  +0.041 ns, hold +0.069 ns), electrical (37 of 37), clocks (32 of 32),
  lock, size, structure, design, equiv, routing, grid (9 of 9), macros,
  parasitics, corners (18 of 18), constrained, exceptions, sdc and rtl
  passed;
- power and ir stopped with an error after 15 minutes when run before the
  partition's report existed (``macro.report: there is no file``), as the
  command needs it;
- once the partition's report was there: power (4 of 4), ir (3 of 3;
  static drop 0.41% on VDD_DEC, 0.35% on VSS and 0.09% on VDD at the
  configuration's supply points, the partition's power taken from its
  views, an estimate) and lvs (10 of 10) passed; in a run of their own,
  bench (16 of 16), coverage and gatesim (24 of 24) passed after 56
  minutes; drc, levels and goals (one run, from 18:00 UTC, the latch-up
  deck on one thread most of it) had not ended when this record was
  written.

The mutant draw of the CI rehearsals of a8a7612 (M7) and e7ca3d9 caught 25 of
30, as before, so the top's sign-off stays open on ``vdec:mutants:all``
(``signoff/pending``) whatever the other items give.

CI rehearsals
-------------

``bash .ci/run`` on a clean clone with an empty HOME, at low priority
beside the runs above: a8a7612 passed in 1,135 s, e7ca3d9 in 1,225 s and
da2689f in 1,134 s, and acba5d8, at normal priority beside the top's
drc run, in 1,238 s, and d4bfcf3 (documents and the check's listing of
items of a category outside its rule list), with nothing else running, in
1,102 s, each with ``antenna-strict-cases`` and ``block-diodes-cases``
passing and the mutant draw at 25 of 30 (M7 is a8a7612's).
