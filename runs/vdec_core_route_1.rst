vdec_core clock tree and global routing
=======================================

These runs took the placement P6 (runs/vdec_core_place_5.rst) on through
the clock tree and global routing, with eight and then five threads.

Clock tree with non-default rules
---------------------------------

The first clock tree was built with the flow's settings (sink clusters of
eight, repeaters every 100 um) and the builder's default non-default rule on
the trunk. After it and the repair in ``post_cts.tcl`` the setup slack was
-1.76 ns, all of it on the configuration inputs: their input delay stands
at the mean clock arrival, 2.65 ns into the tree, and the bound of 4.0 ns
counted from it. The bound is now one period (``constraints/vdec_core.sdc``),
the usual bound of a quasi-static crossing. After the second tree, below,
the worst path was an SRAM read at -0.016 ns.

Global routing then did not converge. Each time the extra iterations ended
with overflow the router took the rule off one more clock net and started
its 30 iterations again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_96_clk

With 1,813 clock nets this would have run for days, so the run was stopped
after 20 minutes. The tree is now built with ``-apply_ndr none``.

Global routing with the placement's layer adjustments
-----------------------------------------------------

With the rules off, global routing ended with overflow after its 30
iterations (13 min) and the flow stopped::

    Metal2          202114        106384           52.64%             0 /  2 / 201
    Metal3          335398        211904           63.18%             2 /  0 / 454
    Metal4          478657        118766           24.81%             1 /  1 / 220
    Metal5          497228        241648           48.60%             3 /  0 / 178
    Total          1513397        678702           44.85%             6 /  3 / 1053
    [ERROR GRT-0116] Global routing finished with congestion.

792 of the 1,005 reported boxes have no capacity at all: they lie over the
macros of rows 2 and 3 between x = 1,400 and 2,200 um and at the east end
of rows 4 and 5. Nets such as ``tile_data[31]`` were routed across UR1
instead of through the west channel. With Metal2 at an adjustment of 0.65
the west channel offers about 70 Metal2 and 166 Metal4 tracks, fewer than
the 250 crossings that the floorplan plans there, so the rest spilled east
and had to cross the back-to-back rows 2 and 3, whose channels do not line
up.

Global routing with 70% of Metal2 and Metal3
--------------------------------------------

``flow/scripts/route_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) gives global
routing adjustments of 0.3 on Metal2 and Metal3 and 0.15 above, while
placement keeps the tighter ones of ``fastroute.tcl``. On the same
database the router cleared all overflow within 15 extra iterations::

    Metal2          400219        145600           36.38%             0 /  0 /  0
    Metal3          459406        235114           51.18%             0 /  0 /  0
    Metal4          478657         56850           11.88%             0 /  0 /  0
    Metal5          497228        183501           36.90%             0 /  0 /  0
    Total          1835510        621065           33.84%             0 /  0 /  0

Aligned channels, tried and not kept
------------------------------------

A floorplan variant moved RES, UF0 and UF1 east by 196 um so that the
channel west of UF0 lines up with the one east of UR1. Its placement, with
the same adjustments, came out at -0.50 ns, above the target of -0.36 ns,
and since the outline of P6 routed without overflow the variant was
stopped before global routing. It is not in the scripts.

Clock nets over the fanout limit
--------------------------------

The tree left five nets under clock gates (``u_dbf/m_clk``,
``u_dbf/diff_clk`` and the three ``u_interp/u_bst`` right-column clocks) at
sixteen loads, against the kit's limit of eight. ``clock_fanout.tcl``, run
first in ``post_cts.tcl``, gives each such net two buffers of eight loads,
west and east, before timing repair.

Routed partition
----------------

The partition was routed from the second tree with the flow of commit
ace9b30, eight threads: global routing (15 extra iterations, no overflow,
5.48 m), setup repair on global-route parasitics (-2.93 ns to -0.00 ns, 203
cells resized, 78 buffers), detailed routing and two rounds of antenna
repair, then fill and the GDS (``make core-route core-finish``)::

    Completing 100% with 0 violations.
    Total wire length = 4526361 um.
    Total number of vias = 363902.
    [INFO ANT-0002] Found 0 net violations.
    Design area 2064772 um^2 63% utilization.

Detailed routing took from 15:14 to 16:27 UTC, of which the two antenna
rounds took 20 minutes.

A hold repair on the routed database, with extracted parasitics, was tried
as a script (``repair_timing -hold`` inside incremental global routing, then
detailed routing of the touched nets). It found 1,923 endpoints below zero
(-1.020 ns worst, at SRAM data and mask inputs and scan inputs) and reached
30 of its iterations in 12 minutes with the total still at -428 ns, so it
was stopped and is not in the flow.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/vdec_core.toml`` was run in groups (``--only``) on
``6_final.odb`` and ``6_final.gds`` of this run.

============  ========  ==============================================================
Check         Verdict   Figures and causes
============  ========  ==============================================================
design        pass      14 of 14
bench         pass      14 of 14, on the RTL
coverage      pass      lines 99.2%, branches 97.9%
mutants       pass      the partition's own draw: 86.7% of 30, 80% of 20
size          pass
structure     pass
equiv         pass      final netlist proved equal to the synthesized one
crossings     pass      after the configuration inputs were listed as a static
                        crossing; the first run failed with 164 unlisted crossings
placement     pass
macros        pass
grid          pass
antenna       pass
parasitics    pass
corners       pass
exceptions    pass
constrained   pass
sdc           pass
gatesim       pass      22 of 22: the bench on the synthesized and the final netlist
                        of the partition, BIST run included
power         pass      79.0 mW on the bench's workload at the typical corner (clock
                        tree 37.8 mW, flops 26.5, SRAMs 9.4), against the plan's
                        estimate of 55 mW
ir            pass      0.33% (3.9 mV) on VDD_DEC fed at the partition's Metal5 pins,
                        0.41% at 1.25 times that power, within the partition's 0.5%
routing       fail      one short, VDD_DEC to VSS on Metal4 at (1,236.73, 481.66) um,
                        on the edge between RES and UR1; no router marker, no open
lvs           fail      11 of 12: the same supply short, VDD_DEC with VSS at a cell
                        beside it
clocks        fail      port skew 0.88 ns at the slow corner (at most 0.5), 44 of 418
                        port registers, worst ``u_mbrx/beat_data[1]``
slack         fail      setup -5.17 ns (func, slow; 739 of 15,306 endpoints), output
                        setup -0.74 ns, hold -0.74 ns (slow) and -0.52 ns (fast, 595
                        endpoints), the same in shift and bist
electrical    fail      511 pins over the slew limit at the slow corner (worst 8.8 ns
                        at ``A_ADDR[7]`` of TB2), 359 over the capacitance limit
                        (worst 654 fF on an input buffer)
============  ========  ==============================================================

The routed wires carry far more capacitance than the global-route estimate
that the last repair saw: the reset tree of the parser, for one, drives 509
and 334 fF from ``sg13g2_buf_4`` and ``sg13g2_buf_1`` (1.7 ns), and the
interpolator's tile read address reaches the four TB macros across band 1
with an 8.8 ns slew. The slack misses follow from these slews. The flow has
no design or timing repair after detailed routing, so the next step is an
ECO round on the routed database (``repair_design`` then ``repair_timing``
on extracted parasitics, incremental routing), with hold on the SRAM inputs
in the same round.
