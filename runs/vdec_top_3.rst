Top on the frozen strip, constraint fixes (T5 to T9)
====================================================

The top was built from synthesis to GDS on the frozen strip RTL, with
``u_core`` from the views of the routed partition R3
(runs/vdec_core_route_2.rst), four or five threads, about ten minutes a run.
Timing below is sign-off's (``signoff run signoff/vdec.toml --only timing``)
on each run's routed top, with the partition timed by its views.

Exceptions lost in the flow
---------------------------

The flow's reports of T4 and T5 showed a worst path from ``mbist_en`` to
``req_data`` under a maximum delay of 7.14 ns, which the constraints do not
set. Two causes were found in the SDC that the flow writes between stages:

* ``scan_replace.tcl`` replaces every flop by its scan twin after the
  floorplan. The crossing bounds name the D pins of the synchronizers, so
  OpenSTA was left with ``set_max_delay 7.142 -ignore_clock_latency -from
  clk`` and ``set_false_path -hold -from clk`` with no endpoint, and the same
  from ``hclk``. From the floorplan to the clock tree every path from either
  clock was bounded, and hold was not checked at all. T3 (the top of record
  until now) was built this way.
* ``post_cts.tcl`` reads the constraints again once the tree is built. A
  repeated crossing bound made OpenSTA merge the pair into one from both
  clocks with no endpoint, which again bounded every path and dropped hold
  after the tree.

``scan_replace.tcl`` now removes the exceptions from each clock after the
swap and reads the constraints again, and ``vdec.sdc`` makes the crossing
bounds only on the first reading in a session (``::flow_sdc_reread``, set by
``post_cts.tcl``). The written SDC of each stage was checked to hold the nine
exceptions with their endpoints. The partition's exceptions name ports only
and were not affected.

Flow-mode constraints
---------------------

With the exceptions right, sign-off still failed hold in ``shift`` by up to
2.6 ns, because the flow never saw those paths:

* ``test_mode`` and ``scan_en`` are launched on ``hclk`` as well in
  ``shift``, and the strip's ``clk`` registers are clocked about 3.4 ns later
  than its ``hclk`` registers (the top feeds ``u_core/clk`` ahead of them by
  the partition's insertion delay). The flow mode now adds the ``hclk``
  launch as a minimum input delay, so hold repair sees it.
* ``test_mode`` was a false path in the flow mode, so its hold to the reset
  bypass and to ``scan_out`` went unrepaired. The flow mode now leaves only
  setup from ``test_mode``, ``scan_en`` and ``mbist_en`` untimed; sign-off
  holds each by case analysis in every mode but ``shift``, whose period is
  40 ns. That also stopped the setup repair's work on ``mbist_en`` into
  ``hclk`` registers, a pair of clocks with no common edge in the flow mode.
* ``rst_n`` had no hold check in the flow mode; ``shift`` times its removal
  through the reset bypass, so the flow mode now keeps it.
* ``sg13g2_buf_1`` is barred in the top (``DONT_USE_CELLS``): the repair had
  put it on the millimetre-long link wires of the strip.

=====  ========================================  ===============  ===============
Run    Change                                    Setup (ns)       Hold (ns)
=====  ========================================  ===============  ===============
T6     exceptions kept through scan and reread   -0.688 (func)    -2.622 (shift)
T7     hclk launch of test inputs, no mbist_en   -0.778 (func)    -1.318 (shift)
T8     setup of test inputs untimed in flow      -0.718 (func)    -0.061 (shift)
T9     removal of rst_n kept, no buf_1           -0.374 (func)    +0.028
=====  ========================================  ===============  ===============

Setup is the worst of ``func``, ``func_off`` and ``bist``; hold is the worst
of every mode and corner. T6's hold misses were ``scan_en`` into ``clk``
registers' scan enables and ``test_mode`` to ``scan_out`` (output hold
-1.30 ns) and to the reset pins of the link control (removal -2.02 ns). T7's
last one was ``scan_en`` into ``u_core/scan_en``, which the repair could not
delay while the flow mode timed its setup against the functional period. T5
was stopped at global route: it carried a first attempt at the second fix
only, and the exceptions were already lost at the floorplan.

T9's remaining setup misses are the tile link into ``u_core`` (16
endpoints). The strip's share of the path is 0.67 ns, within the 0.7 ns that
the partition's budget leaves it, and the rest is the view's setup time at
the pin (0.72 ns for ``tile_data[61]``), which comes from the partition's
input buffer sitting 1.7 mm from its pin (runs/vdec_core_eco_2.rst).
Routing had no overflow and no router violation in any of these runs.

Top of record (T10)
-------------------

T10 is the same flow at commit d54c995, on the views of the partition of
record E5 (runs/vdec_core_eco_2.rst), five threads, 8.7 minutes from
synthesis to GDS. Its whole sign-off run (``signoff run signoff/vdec.toml
--record``) was started after the partition's own whole run, which says
OPEN, and had not ended when this pass closed:

* Passed (24 checks): design, bench, coverage, gatesim, size, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power,
  ir (VDD_DEC 0.64%, VSS 0.49%, VDD 0.10%, with the partition's power),
  lvs (10 of 10 items, the partition's inside taken from its own run),
  corners, parasitics, clocks, electrical, sdc, constrained, exceptions.
* Open: slack (below) and mutants (25 of 30, the tool row of survivor 32).
* drc: the kit's main decks (front, back, wells) and the extra decks 0, 1,
  2, 3 and 5 reported no marker. The extra deck 4, the latch-up rules LU.c
  and LU.c1, runs flat on one thread over the whole die with the partition's
  layout. It had run for over 70 minutes when the pass closed, and T3's
  run of the same deck was killed after 1.8 hours (klayout exit -9). The
  extra rules run at the top because the strip has fewer than 10,000 cells of
  its own.
* levels and record were not reached, so ``runs/signoff.csv`` holds the
  partition's figures only.

Setup misses by 0.093 ns on 9 of 602 endpoints in ``func`` and ``bist``,
all in the link control behind the tile link: ``tile_valid`` arrives 3.9 ns
after the clock by its budget and then passes 2.45 ns of strip logic, in
which a ``nand3_1`` drives 0.11 pF, to ``u_linkctl/tiles_zero``. Hold is
met in every mode and corner (+0.051 ns). The tile link into ``u_core``,
T9's worst path, now meets, because E5 moved the partition's input buffers
to their pins.

Excerpt of T10's whole run as it stood::

    OPEN  slack        82 of 84 items passed
            fail setup/func/slow_1p08V_125C: -0.093129 ns, tile_valid to
            u_linkctl/tiles_zero$_DFF_PN1_/D; 9 of 602 endpoints miss
    PASS  ir           3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    OPEN  mutants      1 of 2 items passed
