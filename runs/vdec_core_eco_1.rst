ECO after routing, first trial on R1 (E1)
=========================================

``make core-eco`` (``flow/scripts/core_eco.tcl``) was run on R1's
``6_final.odb`` (runs/vdec_core_route_1.rst), six threads, 49.6 minutes on a
shared machine. It removes the fillers, repairs design rules, setup and hold
(0.05 ns hold margin at both corners, 0.5 ns of setup kept) on the sign-off
method's parasitics, puts delay cells in front of hold endpoints that still
fail, legalizes only new and resized cells, routes the changed nets again and
repairs antennas. The figures before and after come from sessions of their own
that extract as sign-off does (same rules and via resistances, capacitance
times 1.12 and 0.88); the figures before equal sign-off's.

====================================  ===============  ===============
Figure                                Before           After
====================================  ===============  ===============
func setup, slow (worst / total, ns)  -5.170 / -496.6  -3.479 / -390.8
func hold, slow (ns)                  -0.742           +0.006
func hold, fast (worst / total, ns)   -0.518 / -72.8   -0.140 / -0.63
shift hold, slow / fast (ns)          -0.743 / -0.518  +0.006 / -0.195
Slew violations, slow / fast          511 / 7          101 / 8
Capacitance violations, slow / fast   359 / 157        137 / 13
Router violations, antennas           --               0, 0
====================================  ===============  ===============

It added 1,014 cells (94 design buffers, 685 hold buffers, 81 delay cells,
154 diodes), resized 325 and routed 1,712 nets again; area grew by 0.73%.
Detailed routing took 16 minutes and two antenna rounds 25.

Extraction runs in a separate session: after ``extract_parasitics`` in the
same session, the detailed router misread every wire (DRT-1010, 328,000
violations 60% into its first pass). The repairs see no parasitics on the
nets they create until those are routed, so they are optimistic: the
estimate after repair read -1.58 ns of setup, the routed result -3.48 ns,
worst through new ``sg13g2_buf_1`` buffers on 0.24 to 0.55 pF of routed
wire. An earlier trial without the delay cells ended at -2.50 ns, so the
result varies by about 1 ns with the routing of those nets.

The check of ``make core-eco`` fails the ECO when the router report has a
violation, an antenna or an open net remains, or any worst slack of func or
shift, slow or fast, gets worse. ``make core-eco-cases`` feeds it
``tests/cases/tight_link.sdc``, whose header budget leaves no setup for the
hold that the repairs take; it failed as it must (78 minutes)::

    core-eco: func fast hold -0.870 -> -0.987 ns, worse
    core-eco: FAIL: slack worse than before the ECO
    core-eco-cases: the bad case was rejected

Not done: the ECO was not run on R3, and sign-off was not run on its result
(``signoff/vdec_core.toml`` reads the base variant). Shift hold is measured
but not repaired. Keeping ``sg13g2_buf_1`` out of the ECO, or a second round,
are the next things to try.
