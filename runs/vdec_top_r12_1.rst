Release 1.2: the top's grid by region and hold in scan capture (T20)
====================================================================

The top was built on views of a placed partition of release 1.1's RTL (the
strip's RTL and the partition's pins are the same in both), through
floorplan, grid, placement and clock tree, four threads, with the grid of
commit 9f0545f and the constraints of commit 890cb0d. Nothing was routed,
so every figure below rests on placement parasitics and the partition's
views of its clock-tree stage, and is an estimate.

Grid
----

The requirements give VDD over the strip and VDD_DEC elsewhere on Metal5,
TopMetal1 and TopMetal2, with a shared VSS. T18's top metals carried VDD_DEC,
VSS and VDD in turn over the whole core. The new grid, counted by
``scripts/check_floorplan.py --taps`` on the placed top:

==========  =========  ===========================  ====================
Region      Layer      T18's grid                   New grid
==========  =========  ===========================  ====================
partition   TopMetal1  VDD 45, VDD_DEC 46, VSS 46   VDD_DEC 69, VSS 68
partition   TopMetal2  VDD 20, VDD_DEC 21, VSS 20   VDD_DEC 31, VSS 30
strip       TopMetal1  VDD 45, VDD_DEC 46, VSS 46   VDD 69, VSS 68
strip       TopMetal2  VDD 2, VDD_DEC 2, VSS 3      VDD 4, VSS 3
strip       Metal5     none                         VDD 4, VSS 5
==========  =========  ===========================  ====================

The check passes on the new grid and fails on T18's grid, on a copy with the
VSS joins across the gap removed, and on a configuration with one tap moved.
The sign-off's ``grid`` check, run through a scratch configuration on the
placed top, passed 9 of 9, and with the joins removed it failed with VSS in
141 pieces. OpenROAD's static solver on the placed top, fed at the taps with
the partition at 73.27 mW:

=========  ==========  ==========
Net        T18's grid  New grid
=========  ==========  ==========
VDD_DEC    5.81 mV     3.28 mV
VSS        4.07 mV     3.13 mV
VDD        0.56 mV     0.54 mV
=========  ==========  ==========

The sign-off ``ir`` check needs routed nets and was not run.

Hold in scan capture
--------------------

With the hold waivers into ``u_core/cfg_*`` and into the synchronizers'
first stages kept only in func, func_off and bist, the shift mode times
these paths, and the flow's hold repair inserted 227 buffers (14 before):

===============================  ==================  ==================
Paths in shift                   Fast, before/after  Slow, before/after
===============================  ==================  ==================
into ``u_core/cfg_*`` (49 pins)  -1.003 / +0.058 ns  -1.579 / +0.590 ns
``hclk`` to ``clk`` (4)          -1.054 / +0.125 ns  -2.247 / +0.475 ns
===============================  ==================  ==================

No worst slack of func, func_off or bist moved; the bounded crossings keep
3.0 ns of setup at the slow corner. ``make flat-timing`` on the same
databases still misses hold in shift by 0.311 ns at the fast corner into the
cfg pins, where the partition's registers arrive 0.43 ns after the strip's in
the flat estimate, and by about 0.30 ns on test_mode's removal paths into the
partition; both are to be judged on routed views. The top's func setup
(-0.095 ns) is the same before and after the change.
