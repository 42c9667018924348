Top on the rebuilt partition (T12)
==================================

T12 is ``make top-finish`` on the frozen strip with ``u_core`` from the views
of E8 (runs/vdec_core_eco_3.rst), five threads, 5.2 minutes from synthesis to
GDS: no overflow at global route, 0 router markers after one antenna round,
262 mm of wire and 12,822 vias. The views were written one corner a session
from the flow mode of the partition's constraints, which leaves the clock pin
undriven. Their clock-to-output came out about 0.8 ns shorter at the slow
corner than E5's (``clk`` to ``tile_ready`` 3.39 against 4.24 ns), and the top
feeds ``u_core/clk`` 2.80 ns ahead of the strip's ``clk`` registers.

Hold into the configuration pins
--------------------------------

Sign-off's timing of T12 first failed hold in ``shift`` on 49 of the
partition's ``cfg_*`` pins::

    fail hold/shift/slow_1p08V_125C: -1.1097 ns (at least 0), u_regs/cfg_alpha_offset[4]$_DFF_PN0_/Q to u_core/cfg_alpha_offset[4]; 49 of 768 endpoints miss

The flow mode of the partition now keeps hold from ``cfg_*`` (commit
2cdb6d4), so the views carry hold arcs at those pins, which E5's views did
not. The top's constraints waived that hold in every mode but ``shift``. In
``shift`` the strip's ``hclk`` chain toggles the configuration registers,
whose tree is about 3.4 ns shorter than that of the ``clk`` registers. The
cone of ``cfg_*`` inside the partition ends only at D pins of scan flops (87
endpoints, all ``sg13g2_sdfrbpq``, listed by OpenSTA in ``shift`` on E8),
which take their scan input while shifting, so the pins reach no capture.
The top's constraints now set that hold exception with both reasons. T12's
sign-off run read it in the ``shift`` branch (commit c115359); it was then
merged with the other modes' into one statement, after which sign-off's
slack, exceptions and sdc checks gave the same figures on T12.
The partition's own ``shift`` mode still times ``cfg_*`` hold as ordinary
inputs.

=====================================  ===============  ===============
Figure (sign-off, slow)                T10 on E5        T12 on E8
=====================================  ===============  ===============
Setup, func and bist (ns)              -0.093           +0.180
Hold, every mode and corner (ns)       +0.051           +0.061
Electrical, clocks                     pass             pass
=====================================  ===============  ===============

Sign-off of T12
---------------

The whole run (``signoff run signoff/vdec.toml --record``, commit c115359,
six cores) took 2 h 10 min, 2 h 6 min of it in DRC, whose latch-up deck
runs flat on one thread over the whole die. It ended::

    PASS  lvs          10 of 10 items passed      (90,769 instances, 2,442 nets, 498 ports)
    PASS  ir           3 of 3 items passed        (0.639 % on VDD_DEC, 0.495 % on VSS, 0.086 % on VDD)
    PASS  power        4 of 4 items passed        (83.27 mW on test=workload, the partition's 80.17 mW included)
    OPEN  mutants      1 of 2 items passed        (25 of 30, the tool: row of survivor 32)
    PASS  drc          3 of 3 items passed, 7552 s (862 KLayout rules, 0 markers)
    OPEN  levels       0 of 1 items passed        (the partition's own run is OPEN)
    SIGNOFF OPEN vdec (not signed off): 28 passed; open: mutants, levels

The command's equivalence proof still left survivor 32 undecided when the
draw was run again, so its ``tool:`` row stays.

Own checks on the final netlists
--------------------------------

The project's checks were run on the final databases, netlists and SPEFs of
E8 and T12, with the commits named.

==================  ======  ==================================================================
Check               Result  Figures
==================  ======  ==================================================================
scan-shift          pass    ten chains: 812, 812, 812, 811, 819, 805, 812 and 811 flops in the
                            partition, 54 (clk) and 119 (hclk) in the strip
isolation           pass    608 checks, 0 errors, 5,036 cycles
bist-netlist        pass    14 macros, 2,560 writes and reads each, in three groups
upf-check           pass    partition 1 command accepted, 8 not machine-checked; top 4 and 28
wells-check         pass    9 NWell rules, no marker on the partition's full layout
clock-report        pass    fanout at most 8 on every clock net; utilization 56.6% of the
                            top's core; partition skew 1.195 ns (slow, 1.576 to 2.771 ns)
flat-timing         fail    func slow setup -0.323 ns (inside the partition), hold -0.057 ns
                            (slow) and -0.076 ns (fast) in every mode
bist-power          fail    BIST group 2 106.8 mW against the workload's peak slot 106.0 mW
                            (1.01 times), an estimate at the typical corner
==================  ======  ==================================================================

The first flat-timing run (commit c115359) failed hold in ``shift`` by
1.20 ns on the configuration pins, since the script mirrored the top's hold
exception there in every mode but ``shift``. It now follows the top's
constraints (commit 8b1b677); ``make flat-timing-cases`` still rejected
every bad case.

Clock of the partition at the top
---------------------------------

Flat timing clocks the partition's registers 0.62 ns ahead of the strip's at
the slow corner, while ``make clock-report`` had put them 0.17 ns behind. The
clock report timed the partition alone in the ``func`` mode of its
constraints, which drives ``clk`` from a ``buf_2``. That weak driver added
0.80 ns to the partition's mean insertion delay (2.969 against 2.173 ns),
on top of the top's own ``buf_16``, which the arrival at ``u_core/clk``
already holds. In flat timing the clock path of one register agrees with the
flow mode within 0.05 ns::

    partition alone, func:  0.596 ns at clk (in), leaf 2.970 ns
    partition alone, flow:  0.000 ns at clk (in), leaf 2.162 ns
    flat:                   0.529 ns at u_core/delaybuf_95_clk/A, leaf 2.707 ns

The clock report now reads the partition in its flow mode (commit 3af99a6)
and gives -0.628 ns, against -0.622 ns from flat timing. Its fanout case
also failed on these databases before the fix, because the moved clock pin
no longer matched the partition's SPEF; the case now runs on the placement
estimate (commit 1704537), and ``make clock-report-cases`` rejected every
bad case.

The view gives the clock pin a tree path of 1.35 to 2.64 ns at the slow
corner (``min_clock_tree_path`` and ``max_clock_tree_path``), while the
registers' mean insertion is 2.17 ns. The top leads ``u_core/clk`` by 2.80
ns, about 0.6 ns more than the mean needs. Paths across the boundary still
meet setup by 0.160 ns and hold by 0.07 ns in flat timing, so the lead was
left as it is in this pass.
