Floorplan, power and clocking
=============================

The block is a 2:1 rectangle, long east-west, with an always-on strip along
its north edge and the partition ``u_core`` below it. The outline is fixed at
RTL freeze, from the synthesized area of both levels at 52% utilization of the
top's core, and every figure that depends on it is derived again then. The
figures here come from the synthesis (ORFS stage 1) of the frozen RTL of
commit 38cc7bb, whose partition is that of commit 0cd1224. They give the
same outline as the synthesis of commit 8ddc1fb from which it was first
derived.

Outline
-------

Flip-flops count at the area of their scan twin ``sg13g2_sdfrbpq_1``
(63.50 um2 in place of 48.99 um2), since scan replaces every one of them
before placement. The die is 2:1 with a margin of about 20 um between die and
core, so its height h follows from (2h - 40)(h - 40) = core area.

================================  ====================  ==================================
Quantity                          Value                 Derivation
================================  ====================  ==================================
SRAM area                         1,194,813 um2         11 x 93,181 + 70,850 +
                                                        2 x 49,488 um2 (LEF sizes)
Partition cells                   729,238 um2           41,170 cells of 635,010 um2, and
                                                        6,494 flops at the scan twin's
                                                        area (+94,228 um2)
Strip cells                       20,531 um2            1,315 cells of 18,021 um2, and
                                                        173 flops (+2,510 um2)
Area of both levels               1,944,582 um2         sum of the three
Core area                         3.740 mm2             1,944,582 / 0.52
Die height                        1,398.60 um           h = 1,397.44 um, rounded up to
                                                        370 rows of 3.78 um
Die                               2,797.44 x 1,398.60   width 2h on the 0.48 um site grid
Core                              2,757.12 x 1,360.80   inset 20.16 um (42 sites) and
                                                        18.90 um (5 rows), 3.752 mm2,
                                                        51.8% utilization
Strip height                      128.52 um             34 rows, under a tenth of the
                                                        core height (136.08 um)
Gap between strip and partition   11.34 um              at least 10 um, rounded to rows
Partition die                     2,757.12 x 1,220.94   core width, 323 rows
Partition core                    2,737.92 x 1,205.82   inset 9.60 um and 7.56 um for
                                                        the supply ring, 3.301 mm2
================================  ====================  ==================================

The partition holds 1,924,051 um2 after synthesis, 58.3% of its core.
Placement removes the synthesis buffers (2,621 cells, 26,438 um2) and adds
repair buffers and ties. Repaired to 80% of the slew and capacitance limits,
with buffers at the SRAM inputs and input ports, they bring the placed
partition to 60.1% (R7). The floorplan check holds the placed partition to
61% of its core, which leaves one point for the ECO.

Strip
-----

The strip holds the AHB-Lite slave and the registers at its middle, under
their pins on the north edge, the request and ready clamps at the west end,
the sample clamps at the east end, and the crossing between them. Every top
port lies in the strip and is buffered by an always-on cell. The west edge
carries 248 link ports and the east edge 131. At two Metal3 tracks a pin a
strip of 128.5 um holds about 150 pins on one layer, so pins alternate between
Metal3 and Metal5 on horizontal tracks of 0.42 um, which gives 306 places on
each edge.

Partition
---------

The SRAMs stand in five rows, since a row holds at most three 256x64 macros
(784.48 um each). Rows 2 and 3, and rows 4 and 5, stand back to back, 2 um
apart, because the Metal4 supply pins of different macros do not line up:
abutted, the VDD! pin of RES would touch the VSS! pin of UR1 at x = 302 um of
both macros. Each row faces its pins, which lie on the macro's bottom edge, to a logic band, so that
every wrapper sits at its macro's pins.

=====================  ===========  ==========================  ========
Row                    Orientation  Macros, west to east        Faces
=====================  ===========  ==========================  ========
1, at the south edge   MX           TB0, TB1, TB2               band 1
2                      R0           TB3, RES, UF0, UF1          band 1
3                      MX           UR0, UR1, UR2               band 2
4                      R0           UR3, UR4                    band 2
5                      MX           NV0, NV1                    band 3
=====================  ===========  ==========================  ========

===========  =========  =====================================================
Band         Height     Contents
===========  =========  =====================================================
1            236.54 um  tile writer, interpolator, near the south supply taps
2            178.24 um  deblocking filter
3            197.14 um  parser, vector predictor and request side of the tile
                        manager at the west, output formatter at the east, the
                        partition's pins along the north edge
===========  =========  =====================================================

The five rows take 593.90 um of the partition core's 1,205.82 um, and the
bands the rest. The floorplan check allows 200 to 240 um for band 1, 150 to
180 um for band 2 and 150 to 200 um for band 3. Row 1 stands on the south edge
of the core and rows 2 and 4 start on the row grid, so bands 1 and 2 come in
steps of 3.78 um. Band 2 takes the largest step within its limit, since the
trial routes overflowed in the deblocking filter and where bands 2 and 3 join.
Bands 1 and 3 share the rest about as 220 to 180.

Macros keep a 40 um channel between neighbors in a row and a 100 um channel at
the west edge. Row 1 takes 100 + 3 x 784.48 + 2 x 40 = 2,533 um of the 2,738 um
width. A wire can cross back-to-back rows only where both leave a channel, so
a macro of row 2 never starts west of the macro in the same place of row 3:
RES starts at UR1 and UF0 at UR2, which leaves 228 um between RES and UF0 and
opens a second straight crossing of rows 2 and 3 at x 1,719 to 1,759 um. Row 2
then takes 2,623 um. A gap of less than 200 um at the east end of a row is
kept free of cells like a channel, as east of row 2. The 204 um east of rows 1
and 3 is wider, so it takes cells. Rows 4 and 5 keep 160 um between their
two macros (``ROWS45_CHANNEL``) and end at 1,839 um, 67% of the width, so
bands 2 and 3 join in the east half.

Signals cross a macro row only through the channels, on Metal2 and Metal4,
since Metal5 runs east-west. The west channel gives 208 tracks on each of
Metal2 and Metal4 (pitch 0.48 um), 416 in all, for the tile link, the
residual words and the vectors of each macroblock, about 250 nets. The east
crossings carry the 32-bit unfiltered read from UF to the filter, the
strengths queue and the 64-bit filtered stream to the output formatter. The
BIST bus, the configuration and the scan nets use the remaining tracks.

The vector predictor fills band 3 and the west of band 2, so about 540 nets
cross rows 4 and 5, against about 580 for rows 2 and 3, which have three
channels. The middle channel of rows 4 and 5 is therefore 160 um wide, 333
tracks on each of Metal2 and Metal4. With 40 um, its crossing nets were
routed round the rows, and the worst of them took 3.7 ns of wire delay
(runs/vdec_core_r14_1.rst).

Spare cells
-----------

The partition of release 1.0.1 has no spare cells, so ECO 1 was made on
every layer (doc/eco1.rst). A metal-only version of the same change would
have needed, within the 431 by 336 um that the ECO's cells cover around the
vector predictor's ``left_far`` and ``top_far`` registers, the 79 cells that
the ECO added, and drive for the six start cells that it upsized:

==========================================  =====
Cells added by ECO 1                        Count
==========================================  =====
``nand2_1``                                 24
``xnor2_1``                                 9
``nand2b_1``, ``nand4_1``, ``xor2_1``       5 each
``inv_1``, ``nand3_1``, ``nor2_1``,         4 each
``nor2b_1``
``nor3_1``, ``nor4_1``                      3 each
``nand3b_1``                                2
``a21oi_1``, ``and2_1``, ``nand2_2``,       1 each
``o21ai_1``
``buf_8``                                   1
``buf_2``                                   2
==========================================  =====

A next base places spares in groups of 21 cells (263 um2), each with its
inputs tied and its outputs open, before placement, and locks them there:

=========================================  ===========
Cell                                       Per group
=========================================  ===========
``nand2_1``                                4
``nor2_1``, ``inv_1``, ``xnor2_1``         2 each
``xor2_1``, ``nand3_1``, ``nor3_1``,       1 each
``a21oi_1``, ``o21ai_1``, ``mux2_1``
``buf_2``, ``buf_8``                       1 each
``sdfrbpq_1``                              1
``tiehi``, ``tielo``                       1 each
=========================================  ===========

The groups stand on a 100 um grid in band 3, where the parser and the
vector predictor change most often, and on a 150 um grid in bands 1 and 2,
about 108 groups and 28,400 um2 (0.9% of the partition's core). ECO 1's gates,
mapped onto these kinds, come to about 100 spare gates, and the 11 or so
groups within its region hold about 190 (both estimates from the cell
counts, not from a run). The spare flops take the clock from the nearest leaf when the
tree is built, so that a later change of state needs no new clock wire.

Power grid
----------

The chip feeds VDD_DEC at six points along the south edge, VDD at four
points in the strip, and VSS at three points in each. Static IR drop must stay
within 2% on each rail at 1.25 times the peak power, that is 1.6% at the peak
power itself, since the drop scales with the current. The drops of the two
levels add on VDD_DEC and VSS, so the top is given 1.1% (13.2 mV) and the
partition 0.5% (6.0 mV), both at the peak power.

The partition's grid is Metal1 rails, Metal4 straps and Metal5 straps, which
also cross the SRAMs' Metal4 supply pins. Its Metal5 straps are its supply
pins. Metal4 straps leave the crossing channels free. The top lays VDD and VSS
over the strip from Metal1 to TopMetal2, and only VDD_DEC and VSS over the
partition, on TopMetal1 and TopMetal2, with vias down to the partition's Metal5
pins:

=========  ============  ============  ==========================================
Layer      Strip         Partition     Straps
=========  ============  ============  ==========================================
TopMetal2  VDD, VSS      VDD_DEC, VSS  horizontal, 5.0 um, each net at a pitch of
                                       40.32 um
TopMetal1  VDD, VSS      VDD_DEC, VSS  vertical, 5.0 um, each net at a pitch of
                                       40.32 um
Metal5     VDD, VSS      VDD_DEC, VSS  horizontal, 1.84 um, pitch 30.24 um
Metal4     VDD, VSS      VDD_DEC, VSS  vertical, 1.84 um, pitch 50.4 um (strip) and
                                       100.8 um (partition), the partition's ring
                                       of 2.0 um
Metal1     VDD, VSS      VDD_DEC, VSS  0.44 um rails along the cell rows
=========  ============  ============  ==========================================

Both regions put their top-metal straps on one grid of 20.16 um, which starts
10.08 um from the core's south-west corner, and VSS takes the same TopMetal1
tracks in both.
Each VSS strap on TopMetal1 therefore runs on across the 11.34 um gap between
the partition and the strip, so VSS is one net within the block, while a
VDD_DEC strap and the VDD strap on its track stop 1.64 um apart in the gap.
The grid keeps the chip's taps where they were: the south taps lie on the
lowest VDD_DEC and VSS straps on TopMetal2 (28.98 and 49.14 um), and the
strip's taps on the VSS and VDD straps nearest the strip's middle (1,319.22
and 1,339.38 um).

The north side of the partition is the far end of VDD_DEC. The straps are
sized from the estimated peak of 55 mW (46 mA at 1.2 V), almost all of it on
VDD_DEC. The 69 VDD_DEC straps on TopMetal1 each carry about 0.67 mA over
1,221 um (5.1 ohm at 0.021 ohm a square), and a uniformly loaded strap fed
from one end drops I R / 2, about 1.7 mV or 0.14% at its far end. This leaves
most of the top's 13.2 mV for the TopMetal2 distribution from the six taps and
the vias down to Metal5. These figures are estimates from the estimated power.

OpenROAD's static solver on the placed top, fed at the taps with the partition
at 73.27 mW and the strip's cells at an activity of 0.2 (2.75 mW), gives a
worst drop of 3.28 mV (0.27%) on VDD_DEC, 3.13 mV (0.26%) on VSS and 0.54 mV
(0.04%) on VDD. With the same setup the grid of T18, whose top metals carried
VDD_DEC, VSS and VDD in turn at a pitch of 60.48 um over the whole core, drops
5.81 mV, 4.07 mV and 0.56 mV. The sign-off drops below were measured on the
routed T18.

Static IR drop
--------------

The sign-off ``ir`` check of each level solves the static drop of each
supply net at the power of the bench's ``workload`` run, averaged over the
run, at the typical corner. The partition's check feeds each net at its 42
Metal5 pin shapes, so its figure is the drop from those pins to the cells.
The top's check feeds each net at the chip's taps and carries the partition
as R15's sign-off power, 73.27 mW at the instance ``u_core``, so its figure on
VDD_DEC and VSS is the drop from the taps to the partition's pins. The two
figures add to the drop from a tap to a cell of the partition, which is
pessimistic where the worst points of the two levels lie apart. VDD feeds
only the strip, so its drop is the top's alone.

The specification's peak is the workload's peak slot, not its average.
``make bist-power`` on R15's final database puts the slot of message 6 at
101.21 mW against the sustained 78.06 mW of the workload's window. At the
fixed 1.2 V the current, and with it the drop, scales with the power, so a
drop measured at the average grows at the specification's condition by the
factor::

  1.25 x 101.21 / 78.06 = 1.25 x 1.297 = 1.621

The ratio is taken within the one estimate, since its sustained power rests
on placement parasitics and the sign-off's on routed ones. Against the
sign-off's own 73.27 mW the factor would be 1.727, and no conclusion below
changes. The partition's drops are those of its whole sign-off run, R15
(73.27 mW, ``make signoff`` of commit d42770b). The top's are those of its
recorded sign-off run on T18's databases at commit bdef0ee (76.14 mW), which
carries the partition at R15's figure. Percentages are of 1.2 V.

=======  =========  =====  ================  ==========  ================  =============
Rail     Level      Run    At the average    Peak slot   1.25 x peak       Limit at the
                                             (x 1.297)   (x 1.621)         peak
=======  =========  =====  ================  ==========  ================  =============
VDD_DEC  partition  R15    0.18% (2.16 mV)   0.23%       0.29%             0.5%
VDD_DEC  top        T18    0.58% (7.01 mV)   0.76%       0.95%             1.1%
VDD_DEC  sum               0.76%             0.99%       1.24% (14.9 mV)   1.6%
VSS      partition  R15    0.18% (2.21 mV)   0.24%       0.30%             0.5%
VSS      top        T18    0.45% (5.42 mV)   0.59%       0.73%             1.1%
VSS      sum               0.64%             0.82%       1.03% (12.4 mV)   1.6%
VDD      top        T18    0.09% (1.03 mV)   0.11%       0.14% (1.7 mV)    1.1%
=======  =========  =====  ================  ==========  ================  =============

Every rail meets the specification. At 1.25 times the peak slot the two
levels together drop 1.24% on VDD_DEC, 1.03% on VSS and 0.14% on VDD,
against 2% (24 mV). At the peak slot each level stays within its share, the
partition at 0.24% of its 0.5% on VSS and the top at 0.76% of its 1.1% on
VDD_DEC, which has the least margin.

The sign-off check holds each level's drop at the average power to its
share (0.18% against 0.5%, 0.58% against 1.1%). That allows 1.30 times the
plan's share, so the check's pass alone does not show the requirement. The
peak slot is nearly twice the 55 mW from which the straps were sized, and
the grid still meets the limit. Memory BIST draws at most 94.00 mW (group 2)
in the same estimate, 0.93 times the peak slot.

The specification limits each rail alone. A cell of the partition sees the
drop on VDD_DEC and the rise on VSS together, about 2.3% (27 mV) at 1.25
times the peak if the worst points of every level and rail coincided.

These figures are estimates. The power is at the typical corner, from
activity without cell delays, so glitch power is left out. The peak slot and
its ratio rest on placement parasitics. The top carries the partition as one
fixed power at its instance. The strip's own peak was not measured, so its
VDD drop takes the partition's factor. Dynamic drop was not analysed.

Clocking
--------

The SRAM read is the binding path: 5.15 to 5.30 ns from clock to data at the
slow corner. The period of 7.142 ns less the 0.20 ns uncertainty, a 5% late
derate on the access (0.27 ns) and the capture flop's setup leaves about 1.1
ns for the clock skew and the wire to the wrapper's capture register, which
therefore sits at the macro's pins. The SRAM clocks lead the logic by a
planned skew of 0.8 ns, taken from the address side, which has over 4 ns to
spare. The lead also covers the macros' hold time at their data inputs, 0.87 ns
at the slow corner against about 0.35 ns of clock to output of the flops that
drive them and their wire. After the clock tree is built, each macro's clock
pins move to a buffer of their own at the macro, fed from a net of the tree
in the band that the macro's pins face which arrives 0.8 ns ahead of the
registers' mean arrival, less where the macro's inputs have less setup to
give. A macro with no such net within 300 um is fed from up to 1,200 um away
through a second buffer at the source.

The macro rows block Metal1 to Metal4, and rows 2 and 3 stand back to back,
so a wire can cross them only in the channels at x 894 to 935 um and 1,719 to
1,759 um or at the core's ends. The partition's clock therefore enters four
trees, one for each band between the rows and one for the area east of rows
4 and 5 (band 4), which joins bands 2 and 3 without a row between them. A
trunk of ``buf_16`` cells runs from the clock pin, down the open area east
of rows 4 and 5, to a junction at its foot that feeds the roots of bands 2
and 4, and from there through the channel of rows 2 and 3 nearest the pin
to the root of band 1. Band 3's root sits beside the pin. The trunk thus
crosses a macro row with one straight net, and no branch of a band's tree
crosses a row. A band whose registers arrive early gets buffers in series
at its root, so that the bands' mean arrivals agree within half a buffer.

The vector loop has at most eight registered stages, with one multiplier per
candidate and component, each in two stages. Each interpolator lane is
pipelined to about 25 gate levels a stage. Signals between bands are
registered at both ends, a full cycle for up to 600 um of wire.

The top feeds the partition's clock pin ahead of the strip's ``clk``
registers by the partition's own mean insertion delay, which ``make
core-abstract`` measures on the routed partition at the slow corner, so that
both levels see one mean arrival. Port budgets hold against that mean arrival. Flat timing across
both levels is checked by the project's own script.

Test
----

Scan replaces every flip-flop with its scan twin ``sg13g2_sdfrbpq_1`` and
stitches by location: eight chains in ``u_core``, one ``clk`` chain and one
``hclk`` chain in the strip. No chain ends on a synchronizer's first stage.
Clock gates are ``vdec_clkgate`` around ``sg13g2_slgcp_1``, enabled for test
by ``scan_en``. The SRAMs are not scanned, and their enables are held off
while ``test_mode`` is 1.

Wire estimates
--------------

Repairs before routing estimate wire capacitance per layer. The values are
fitted to the sign-off extraction of a routed partition, one fit for each
corner, since the platform's values read 28% low at the slow corner and 2.6
times low on Metal5, which carries the long east-west runs:

======  ==================  ==================
Layer   Slow (fF/um)        Fast (fF/um)
======  ==================  ==================
Metal2  0.193               0.152
Metal3  0.199               0.156
Metal4  0.211               0.165
Metal5  0.225               0.177
======  ==================  ==================

Via resistance is the sign-off extraction's 20 ohm on Via1 to Via4. With
these values the partition's sign-off setup slack came within 0.1 ns of the
estimate at global route.
