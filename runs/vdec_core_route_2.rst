vdec_core routed again: wire RC, SRAM clock lead and row gap
============================================================

Run R1 (runs/vdec_core_route_1.rst) met timing at global route and missed
it by 5.17 ns at sign-off. These runs find the cause and take the partition
through the flow again on the same placement outline.

Cause of the R1 miss
--------------------

The worst R1 path (``u_mvp/move_list`` to ``difference_y[1]``) passes four
nets of 1.2 to 2.1 mm. ``u_mvp/_0914_``, one driver and one load 494 um
apart, is routed over 1,644 um, through the west channel, because the
vector predictor's cells lie on both sides of the macro rows 2 and 3, and
it carries 415 fF in the sign-off extraction. The route guides of R1 show
the same detour, so global routing saw the length; what it did not see was
the capacitance. A least-squares fit of the sign-off extraction of R1 over
10,728 nets against their routed length on each layer gives, at the slow
corner::

    layer     platform   fitted (fF/um)
    Metal2    0.169      0.193
    Metal3    0.183      0.199
    Metal4    0.166      0.211
    Metal5    0.086      0.225

The long east-west runs are on Metal5, where the platform's value is 2.6
times low; over the whole design it is 28% low at the slow corner. The
repairs before routing therefore left drivers such as ``sg13g2_a21oi_1`` on
400 fF. ``flow/scripts/wire_rc.tcl`` now sets the fitted values for each
corner, and the placement repair, the clock tree and global routing of both
levels read it.

Regions that keep each unit in its band were tried and not kept: the
placer fences a region by its bounding box and counted fixed area that does
not lie in the bands (GPL-0301 at 122% to 141%), and cells moved into their
band after global placement drifted back when it was run again (5,797 moved,
9,966 outside their band after it).

Placement with the fitted capacitance (P8)
-------------------------------------------

The partition was placed again from the synthesis of commit 0cd1224 with the
flow of commit e1ae59f (eight threads): the fitted capacitance, and rows 2-3
and 4-5 2 um apart. Placement repair now sees the real load of the long nets
and reads worse, which is the point::

    core-timing: func: worst slack max -0.566, tns max -3.542
    utilization 59.6% (cells and macros over the core), 8 of 8 floorplan checks

The worst placed path (``u_interp/comp[1]`` to ``A_MEN`` of TB3, 24 levels)
crosses band 1 to a macro 1.6 mm away. P8 started from the synthesis of R1,
whose copy of the constraints still bounded the ``cfg_*`` inputs by 4.0 ns
instead of one period, so its placement repair spent itself on those paths
(its last figure, -0.865 ns, is a ``cfg_*`` path). The CI rehearsal of
commit aa6b803, which synthesizes afresh, places the same RTL with the same
flow at -0.235 ns, within the target. The clock tree step reads the current
constraints again, so R2 and R3 carry the stale bound only through placement.

SRAM clock lead
---------------

``flow/scripts/sram_clock_lead.tcl`` runs in ``post_cts.tcl`` after setup
repair. The tree builder had balanced the macros with the registers, and
after routing R1's SRAM clocks came 0.5 ns after the registers (hold at the
macros' data inputs, whose hold time is 0.87 ns at the slow corner, failed
by 0.74 ns). Each macro is now led by up to 0.5 ns, no further than its
worst input leaves less 0.1 ns. In R2 eight of the 14 macros moved (UR0,
UR2, UR3, NV0, NV1, TB1, UF0, UF1, by 0.10 to 0.77 ns); six kept their
arrival because their inputs had no slack to give (TB0, TB2, TB3, RES, UR1,
UR4). The first version, with which R2 was built, moved the clocks before the
post-tree setup repair and fed each macro from its own branch of the
builder's macro tree, which at global route arrived 1.4 ns later than the estimate
(UR4 at 4.37 ns against 2.99 for its capture registers, a 0.58 ns slew on
long wires); the committed version (commit e1ae59f, run R3) takes a net of the
ungated register tree within 300 um of the macro instead, and moves the
clocks after the post-tree setup repair.
In R3 ten macros moved (UR0 to UR4, RES, NV0, TB2, UF0, UF1, by 0.19 to 0.61
ns) and four kept their arrival (NV1 and TB1 with no tree net in reach, TB0
and TB3 for their inputs).

Global routing
--------------

==============================  ===========  ===========
                                R2           R3
==============================  ===========  ===========
Overflow                        0            0
Setup before repair (ns)        -2.333       -1.966
Setup after repair (ns)         -0.959       -0.674
Endpoints below 0 after repair  78           1,814
Worst endpoint                  UR4 read     ICG enable
==============================  ===========  ===========

Both are estimates with the fitted capacitance. R2's worst endpoints are the
read data of UR4, whose clock had not been led; R3's repair stopped with
1,814 endpoints a little below zero (TNS -358 ns).

Routed partition R2
-------------------

Detailed routing of R2 (six threads): 0 router markers after the first
route, three rounds of antenna repair (46, then 3, then 0 nets), 4.49 m of
wire, 369,819 vias, 63% utilization. The GDS merge and ``signoff run`` in
groups followed on ``6_final.odb`` and ``6_final.gds``.

============  ========  ==============================================================
Check         Verdict   Figures
============  ========  ==============================================================
slack         fail      setup -2.39 ns (func, slow, 41 of 15,309 endpoints, TNS -8.6
                        ns, ``u_mvp/move_list`` to ``difference_y[2]``); hold -0.61 ns
                        slow (64 endpoints), -0.42 ns fast (372 endpoints), worst at
                        ``A_DIN`` of UR4
electrical    fail      41 pins over the slew limit at the slow corner (8.1 ns at
                        ``A_ADDR[7]`` of TB2 and TB3), 76 over the capacitance limit
                        (591 fF)
clocks        fail      clock-pin slew at typical 517 ps on 3 of 6,494 pins
                        (``u_tmgr/tile_word[63]``); port skew 0.62 ns is within the
                        limit with macros
routing       pass      the supply short of R1 is gone (the row gap); the stale
                        pending row was the only failure
lvs           pass      12 of 13, the stale pending row being the 13th; the SRAMs
                        are black boxes (the kit's)
others        pass      placement, antenna, grid, macros, power, ir, parasitics,
                        corners, sdc, constrained, exceptions, size, structure,
                        equiv, crossings, rtl
drc           --        the KLayout decks had not finished when this record was
                        written
============  ========  ==============================================================

Power is 80.5 mW on the workload at the typical corner (clock 39.1 mW), and
the static drop 0.45% (5.4 mV), within the partition's 0.5%.

Routed partition R3
-------------------

R3 is R2's placement with the committed lead step (commit e1ae59f), six
threads through detailed routing: 0 router markers after the first route,
three rounds of antenna repair (37, then 2, then 0 nets), 4.46 m of wire,
367,794 vias, 63% utilization, 1 h 41 min of detailed routing on a loaded
machine. It is the partition of record.

=====================================  ==============  ==============
Sign-off figure                        R2              R3
=====================================  ==============  ==============
Setup, func, slow (ns)                 -2.39           -0.61
Endpoints below zero, TNS (ns)         41, -8.6        41, -5.9
Worst setup path                       ``move_list``   ``tile_data[25]``
                                       to              to
                                       ``difference``  ``tile_word``
Hold, slow / typical / fast (ns)       -0.61 / -0.50   -0.28 / -0.31
                                       / -0.42         / -0.30
Hold endpoints at the fast corner      372             283
Worst hold                             UR4 ``A_DIN``   NV1 ``A_DIN``
Pins over slew / capacitance, slow     41 / 76         27 / 68
Clock-pin slew at typical (ps)         517 (3 pins)    253 (2 pins)
Port skew (ns)                         0.62            0.59
=====================================  ==============  ==============

R3's sign-off run in groups: routing (5 of 5), placement, antenna, grid,
macros, power (79.9 mW on the workload, clock 38.6 mW), IR drop (0.43%, 5.1
mV), size, structure, equiv, crossings, rtl and LVS (12 of 12, the SRAMs as
the kit's black boxes) pass; slack, electrical and clocks stay open with the
figures above, and the KLayout DRC decks had not finished when this record
was written.

The DRC decks were stopped before they ended. Of those that finished, front,
back and four of six extra decks report nothing, and the wells deck reports
2,446 NW.b markers (NWell space or notch under 0.62 um). Every marker is a
polygon 1.66 um wide and 73.3 um tall inside an SRAM of the back-to-back rows,
in the 73 um next to the 2 um gap (y 408.3 to 481.7, 483.7 to 557.0, 824.1
to 897.5 and 899.5 to 972.8 um), and none lies in row 1, which stands alone.
The cause is not yet established; R1 and R2 have no finished DRC to compare.

``make clock-report`` on R3's final database and SPEF (the partition's part
of the report; its top part read T3) measures each SRAM clock against the
mean of its own capture registers, in ns at the slow corner::

    macro  lead     macro  lead     macro  lead     macro  lead
    UR0    0.190    UR4    0.183    TB0    0.045    UF0    0.608
    UR1    0.008    RES   -0.059    TB1   -0.258    UF1    0.993
    UR2    0.623    NV0    0.556    TB2    0.552
    UR3    0.241    NV1   -0.184    TB3   -0.068

Five macros reach the planned 0.5 ns (UF1 overshoots to 1.0 ns), five lead
by less, and four still lag. The placement estimate that the lead step reads
differs from the routed arrivals by up to 0.5 ns, so the step needs either a
second pass after routing or margin. The clock nets keep the fanout limit of
eight (largest 8, none over), and the partition's mean insertion delay is
2.92 ns.

R3's worst hold paths end at NV1, the one macro whose clock found no tree net
within reach and kept its arrival; its worst setup path is the tile link's
input budget into ``u_tmgr``. The vector predictor path that bound R1 and R2
is no longer among the worst.

Setup improved from -5.17 ns on 739 endpoints (R1) to -2.39 ns on 41 (R2)
and -0.61 ns on 41 (R3), and the sign-off slack of R3 lies within 0.1 ns of
its global-route estimate instead of 5 ns. What remains:

* The vector predictor's cells still lie in two bands; in R2 its path was
  the worst, and the fit leaves the most congested nets above its average.
* Hold at the inputs of the macros whose clocks kept their arrival, and
  hold in general, since hold is repaired only after the clock tree on
  placement estimates.
* Nets that drive SRAM inputs across a band or a row are not buffered by
  ``repair_design``: ``u_tmgr/bank_addr[7]`` (one ``sg13g2_nor2_1`` driving
  TB2 and TB3, 1.9 mm apart, 405 fF) keeps its 7 ns slew after
  ``repair_design``, also with ``-max_wire_length 500``, although the
  resizer reports the violation. ``insert_buffer`` with a single load pin
  crashed OpenROAD (signal 11 in ``dbInsertBuffer``), so the repair must
  build the buffers with odb, as ``clock_fanout.tcl`` does. This is not yet
  in the flow.
* The bank of TB2 and TB3 spans the die, since row 1 holds only three
  macros; a floorplan with each bank's macros side by side would shorten
  those nets.
* No ECO stage after routing is in the flow yet.
