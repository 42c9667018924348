ECO rounds on R3 (E3 to E5)
===========================

``make core-eco`` was run three times in a row from the routed partition R3
(runs/vdec_core_route_2.rst), each round reading the database that the one
before wrote (``ECO_INPUT``), seven or eight threads. Every round extracts and
reports in sessions of its own before and after, as in E1
(runs/vdec_core_eco_1.rst), so its figures before equal those after the
round before. E2, the first start with the stage as it stood, was stopped
during its first report to add the two steps below.

Changes to the stage
--------------------

* ``sram_input_buffers.tcl``: each net that reaches SRAM inputs over more
  than 300 um gets one ``sg13g2_buf_4`` per macro, at the macro's pin edge,
  built with odb (``insert_buffer`` with one load pin crashes OpenROAD). R3
  had 366 such loads, among them ``u_tmgr/bank_addr[7]``, one ``nor2_1``
  driving TB2 and TB3 1.9 mm apart at an 8.5 ns slew.
* ``sg13g2_buf_1`` is barred in the ECO session (``ECO_DONT_USE``): the
  repairs see no wire on the nets that they create, and E1's routed slack
  came out 1.9 ns below the estimate on ``buf_1`` repeaters.
* ``port_buffers.tcl`` (from E5): an input port's buffer further than 30 um
  from its pin moves next to the pin, with its antenna diodes, and a buffer
  smaller than ``buf_8`` becomes a ``buf_8``. The placer had left them
  between the pin and their loads: ``tile_last`` reached ``input1615``
  through 1.7 mm of wire (0.52 pF) driven by the port's ``buf_2`` driver,
  1.29 ns of delay on the worst path. The resizer could not buffer that net
  (RSZ-0075, makeBufferedNet failed for ``input1615/X``).
* The repairs run in the flow mode of the constraints (``ECO_REPAIR_MODE``,
  from E5), whose test inputs are free, so that hold of the scan paths is
  repaired with the functional paths. E3 and E4 repaired in ``func`` mode
  and left ``shift`` hold at -0.10 and -0.16 ns.

Rounds
------

=====================================  ===============  ===============  ===============  ===============
Figure                                 R3 (before E3)   E3               E4               E5
=====================================  ===============  ===============  ===============  ===============
func setup, slow (worst / total, ns)   -0.622 / -6.11   -1.134 / -65.9   -0.204           -0.020
func hold, slow / fast (ns)            -0.284 / -0.296  +0.014 / -0.023  +0.154 / +0.035  -0.133 / -0.164
shift hold, slow / fast (ns)           -0.284 / -0.296  -0.076 / -0.144  -0.097 / -0.159  -0.249 / -0.199
Slew violations, slow                  27               24               7                7
Capacitance violations, slow / fast    68 / 2           49 / 6           40 / 1           36 / 1
Cells added, resized                   --               994, 46          52, 17           90, 177
Nets routed again                      --               924              108              364
Router violations, antennas            --               0, 0             0, 0             0, 0
Time (minutes, to the written base)    --               55               25               57
=====================================  ===============  ===============  ===============  ===============

E3 fixed hold but lost 0.5 ns of setup on the BIST data into UR0 and UR3
(``u_mbist/bist_invert`` to ``A_BIST_DIN``). Its design repair split a
15-load net for fanout with ``buf_2`` buffers, and with no wire on the new
nets it could not see 0.42 pF on one of them (1.31 ns of slew). The SRAM
input buffers also left their old nets without parasitics, so the design
repair did not buffer the drivers: ``u_tmgr/_0851_`` still drove the 1.9 mm
to the two new buffers at 6.1 ns of slew. E4, reading E3's extracted
database, saw both and resized 17 cells, which took setup to -0.204 ns and
slew violations to 7.

E5 moved 85 input buffers to their pins and repaired in the flow mode. The
tile link's setup was met, and the worst setup is now -0.020 ns. The faster
inputs cost hold at three endpoints, which the repair could not see on the
moved buffers' new wires: ``cfg_ref_parity[0]`` to ``u_mvp/parity_code[7]``
in ``shift`` (-0.254 ns, slow; the constraints leave hold from ``cfg_*`` to
``shift``), and ``tile_data`` into ``u_tmgr/tile_word[121]`` and ``[59]``
(-0.138 and -0.02 ns, func, slow). A fourth round of hold repair alone would
take about 25 minutes and was not run in this pass. E5 is the partition of
record (variant ``eco``).

Each round's own check failed (``core-eco: FAIL: slack worse than before
the ECO``): E3 on func setup, E4 on shift hold by 0.02 ns, E5 on hold. The
check stays as it is; a round is kept or dropped by reading its figures.
``make signoff`` runs one round, so it does not rebuild E5 as it stands; the
rounds were run as ``make core-eco ECO_INPUT=PREVIOUS/6_1_fill.odb
ECO_VARIANT=NAME``, with ``ECO_REPAIR_MODE=func`` for E3 and E4.

Sign-off of E5
--------------

The whole run (``signoff run signoff/vdec_core.toml --record``) ended::

    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed      (590 KLayout rules, 0 markers)
    PASS  power        3 of 3 items passed      (80.17 mW on test=workload)
    PASS  ir           2 of 2 items passed      (0.42 %, 5.06 mV)
    OPEN  electrical   13 of 28 items passed
    OPEN  slack        52 of 63 items passed
    OPEN  clocks       12 of 15 items passed
    SIGNOFF OPEN vdec_core (not signed off): 24 passed; open: slack, clocks, electrical

The SRAM input buffers and the port buffers are placed by the ECO, after
routing. Both belong in the main flow after global placement, where the
repairs would see the wires they create; they were kept in the ECO because
the partition was not placed again in this pass.
