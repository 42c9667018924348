Design review
=============

The plan was reviewed against the requirements by reviewers with no part in
it, who worked concrete cases through it. Each finding below has a failing
case, its severity, the fix taken into the plan, and the test or run that
covers it. Later changes of the architecture go through the same review.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The chroma filter at strength 2 reads ``p2`` of the row above, which
       UR could not hold for 1920 samples. With ``p1`` 110, ``p0`` 120,
       ``q0`` 124, ``q1`` 126 and ``beta`` 11, ``p2`` of 118 gives ``P0``
       119 and ``p2`` of 100 gives 116.
     - serious
     - UR keeps \|``p2`` - ``p0``\| saturated to 5 bits, which decides every
       comparison with ``beta`` (at most 27).
     - Bench run ``mixed_fields``: intra top edges at 1920 samples with ``p2`` on
       both sides of the ``beta`` test; model self-test case.
   * - R2
     - Intra macroblocks after inter ones need unfiltered samples that only
       this block has, and direct and skip macroblocks need co-located
       vectors. No port carried either.
     - serious
     - The request link has a type field: tile read, vector store, boundary
       store, co-located read. Intra macroblocks arrive reconstructed.
     - Bench run ``mixed_fields``: B-field direct and skip, intra after inter, every
       store request compared with the model.
   * - R3
     - The right columns of a row's last macroblock and the bottom rows of a
       field's last row waited for neighbors that never come.
     - serious
     - Last-of-row and last-row flags release them in slot 2.
     - Bench run ``field_end``: counts every sample of the field.
   * - R4
     - The top edge's strength needs the upper macroblock's vectors, QP and
       intra flag, which NV overwrites in slot 0.
     - minor
     - Strengths of all edges are computed in slot 0 and queued. QP and intra
       flag sit in spare NV bits.
     - Bench run ``mixed_fields``: equal and different vectors across the top edge.
   * - R5
     - The parser and the interpolator shared the RES port, which stalled
       the interpolator about 19 times a macroblock.
     - minor
     - The interpolator owns RES and takes the parser's words through a
       four-word buffer that yields to its reads.
     - Bench run ``workload``: ``cycles_per_mb`` includes any stall.
   * - R6
     - The locked goal on the vector loop read a figure that no bench run
       printed.
     - serious
     - The vector predictor keeps its largest loop count in ``MV_LATENCY``
       and every run prints ``FIGURE mv_latency_cycles``.
     - Sign-off goals check.
   * - R7
     - At power-up the software reset was released before the clamps, so a
       held header beat was taken again on every edge while ``hdr_ready``
       was clamped.
     - serious
     - Clamps are released while the software reset still holds the core.
       Power-down is the reverse.
     - Bench run ``power_sequence``; the four-state isolation simulation
       (``make isolation``) with a header held valid across power-up, which
       passes on the final netlists of both levels (runs/netlist_sims_1.rst).
   * - R8
     - ``hresetn`` released through a synchronizer lost a write in the first
       cycle after reset, and ``ahb_hreadyout`` was low in reset.
     - serious
     - ``hresetn`` reaches the AHB-Lite logic directly and is timed for
       recovery and removal. ``ahb_hreadyout`` is high in reset.
     - Bench run ``fabric_reset``: a write in the first cycle, read back.
   * - R9
     - In shift a scan flop of the strip could clamp or clear the core's
       chains, and BIST could not start after ``hresetn`` alone.
     - serious
     - ``test_mode`` and ``mbist_en`` force the clamps open and gate the
       software reset out of the core reset.
     - Bench run ``mbist``; the scan shift simulation through every chain
       (``make scan-shift``), which passes on the final netlists
       (runs/netlist_sims_1.rst); BIST from the test pins after ``rst_n``
       alone on the final netlists (``make bist-netlist``).
   * - R10
     - A software reset in mid-tile or mid-macroblock offset every later tile
       or macroblock.
     - serious
     - The strip counts outstanding tile reads and tracks an open header
       message, and drops the owed beats after the reset.
     - Bench runs ``soft_reset_tile`` and ``soft_reset_links``.
   * - R11
     - 248 west ports do not fit a 117 um strip at two Metal3 tracks a pin.
     - serious
     - Pins on Metal3 and Metal5 at 0.42 um tracks, and a strip of 34 rows
       where the core allows it.
     - Floorplan check of pin sides and layers (``scripts/check_floorplan.py``,
       run in CI on the placed partition).
   * - R12
     - March C- on all 14 macros at once draws about 100 mW, twice the
       workload's peak.
     - serious
     - BIST runs in three groups of at most five macros, and the macros of
       the other groups see no toggling on the BIST address and data.
     - Power of the BIST run against the workload's (``make bist-power``):
       with groups alone, group 2 drew 1.01 times the workload's peak slot
       on the final netlists of E8; with the idle macros quiet, 0.97 times
       on the placed partition R7, and 0.93 times (94.00 against 101.21
       mW) on the final netlists of R15 and T18 (estimates at the typical
       corner). BIST in its groups on the netlists (``make bist-netlist``)
       passes.
   * - R13
     - About 300 nets crossed rows 4 and 5 at the west through channels of
       60 and 40 um.
     - serious
     - A 100 um west channel, units moved to the bands of their memories, and
       rows 4 and 5 end near the middle.
     - Global route of the partition with no overflow (run R1 in
       runs/runs.rst), once global routing kept 70% of Metal2 and Metal3:
       with the placement's tighter adjustments the west channel offered
       fewer tracks than its planned crossings and 1,053 edges overflowed
       (run G1).

The SRAM datasheet also forbids an access in the cycle before and after
``A_BIST_EN`` changes, which no Liberty arc checks. The BIST controller keeps
each macro idle around the change, which ``make bist-netlist`` checks at every
macro's pins on the netlists.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R14
     - The luma filter at strength 1 uses the value of ``p2``, not only
       \|``p2`` - ``p0``\|. With ``p1`` = ``p0`` = 100, ``q0`` = ``q1`` =
       104 and ``c`` 1, ``p2`` 110 gives ``P1`` 101 and ``p2`` 90 gives 99.
       UR could not hold the sign as well.
     - serious
     - The sign of luma ``p2`` - ``p0`` is kept in spare UF words, one
       16-bit word a column, written into both UF macros.
     - Model self-test case; bench run ``mixed_fields`` with ``p2`` above and below
       ``p0`` at strength 1.
   * - R15
     - The clamp-enable synchronizer cleared to "open" while ``rst_n`` was
       asserted, so an unpowered core drove the outputs.
     - serious
     - The isolation and software-reset synchronizers store the open and
       run states active high, so their reset state is clamped and held.
     - Bench run ``power_sequence`` with an ``rst_n`` pulse while isolated; the
       isolation simulation with ``rst_n`` low at power-up
       (runs/netlist_sims_1.rst).
   * - R16
     - The software reset cleared link outputs asynchronously in mid-cycle,
       so the strip could miscount a request that the partner took.
     - serious
     - The strip forces the link outputs low from a register two cycles
       before the core reset asserts, and counts transfers at the ports.
     - Bench runs ``soft_reset_tile`` and ``soft_reset_links``.
   * - R17
     - A reset in mid-message on the request or sample link left the
       receiver joining the rest of the message to the next one.
     - serious
     - Request beats are self-contained, with a beat index in boundary
       stores. The strip completes an open sample-link message with zero
       beats to its length.
     - Bench run ``soft_reset_links``.
   * - R18
     - In scan shift, a 0 reaching the last stage of the ``rst_n``
       synchronizer cleared all core chains.
     - serious
     - In ``test_mode`` every ``clk`` reset comes from the ``rst_n`` port.
     - Scan shift simulation with mixed data in all ten chains at once
       (``make scan-shift``, runs/netlist_sims_1.rst).

Findings of the review of ECO 1
-------------------------------

The plan of ECO 1 (document "ECO 1: vertical vector threshold") was worked
through from the requirements and the plan alone, with concrete cases.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A start that is the final layout itself stops the top's ``[frozen]``
       check, so the top could never pass.
     - serious
     - The top's ECO database is a variant of its own: T18 with ``u_core``
       on a master read from the ECO partition's abstract, reported and
       streamed with the new partition. A database only read and written
       again is byte for byte T18's and was refused too.
     - The top's ECO sign-off run: ``frozen`` 23 of 23 items, every layer
       kept (runs/vdec_eco1_signoff_1.rst), and its release run, ``frozen`` 23 of 23 again
       (runs/vdec_eco1_signoff_2.rst; that run failed on the mutant draw
       alone).
   * - E2
     - Cases that give only sizes let a wrong negative side (a difference of
       -2 still near) or a 12-bit subtractor (2047 against -2048 wrapping to
       -1) pass.
     - serious
     - The testbench runs vertical differences of 1 to 4 quarter samples in
       both directions, horizontal differences of 3 and 4 in both
       directions, and 2047 against -2048 and 2047 against 2045, at left and
       top edges, for both lists and both reference parities.
     - ``make eco1-bench``, run ``mixed_fields`` (runs/vdec_core_eco1_1.rst);
       the planted fault ``positive_only`` fails it.
   * - E3
     - A line at strength 1 changes no sample where CLIP is 0, where the
       samples are flat, or where a ``cbp`` bit already gives strength 1, so
       a case can pass on a wrong threshold.
     - serious
     - Every case has CLIP 2, a step of 4 inside alpha and beta, and ``cbp``
       0 on both blocks.
     - ``make eco1-bench-unpatched`` (the frozen RTL fails the case) and
       ``make eco1-faults`` (each of the four faults fails it),
       runs/vdec_core_eco1_1.rst.
   * - E4
     - Copying the registers' whole fan-in cone from the new synthesis would
       replace the horizontal compare, the worst path of E8, with unplaced
       cells and sweep its repair and hold buffers.
     - serious
     - Every net of the database whose function matches a net of the new
       netlist is reused; only logic without a match is added.
     - The ECO's targets in ``signoff/vdec_core_eco1.toml``, passed in its
       sign-off run (79 added, 65 removed, 6 resized, 2 moved, 328 nets
       rerouted), and ``make eco1-after``'s slack from each of the five
       start points in every mode and corner, worst +0.160 ns from
       ``top_list`` (runs/vdec_eco1_signoff_1.rst,
       runs/vdec_core_eco1_1.rst).
   * - E5
     - Keeping placement conflicts with repair by resizing, since an
       upsized start cell beside a locked neighbor is moved by the
       legalizer and fails the placement check.
     - moderate
     - Repair with new buffers and sizing of new cells only; a start cell
       that must still be resized and then moves is listed under
       ``except``. The check refuses a name that matches no change, so the
       four start cells upsized in place are named in the configuration's
       comment.
     - The partition's ``[frozen]`` placement item in the ECO's sign-off
       run: 67 listed changes (65 removed, 2 moved start cells), no other
       (runs/vdec_eco1_signoff_1.rst).

Findings of the release 1.2 review
----------------------------------

The plan of release 1.2 (the AVS+ arithmetic, the count handshake after a
reset and the BIST ports in test mode) was worked through by one reviewer
from the requirements and the plan alone. The filter, interpolation, vector
and storage budgets were recomputed and held: two 60-word tiles in a
124-word half of TB, 120 tile beats in a bi-predicted slot, intermediates of
the six-tap filters within 20 bits, the direct product within 30 bits, and
every new filter rule computable from what UR and UF keep.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - The CLIP case as first stated (7E 7E 7E \| 81 81 81 at ``qa`` 16 across
       the inner edge of a ``P_INTER`` macroblock with ``cbp`` 0xF) has
       strength 0 under the new boundary strength, so its expected 7E 7E 7F
       \| 80 81 81 cannot occur.
     - serious
     - The case is put across a macroblock edge whose strength 1 comes from
       a vector difference; the inner-edge form is kept as a case that must
       stay unchanged.
     - Bench run ``arithmetic``: "CLIP 1 at index 16, strength 1 from
       vectors" and the inner-edge case at strength 0.
   * - N2
     - The peak load, bi-predicted macroblocks with every edge filtered,
       cannot occur, because the inner edges of inter macroblocks are never
       filtered.
     - serious
     - The specification (Pipeline and macroblock slot) defines the peak as
       every macroblock edge filtered among intra macroblocks, and states that
       the filter's cycles do not depend on the strengths.
     - Bench run ``workload`` (``cycles_per_mb``). On release 1.2's layout
       (record "Release 1.2 with antenna diodes at every hardened edge") the
       partition's sign-off on E17 gives the workload 87.39 mW, and ``make
       bist`` on T25 and E17 puts its peak slot at 118.86 mW against
       98.79 mW for BIST group 2 (typical corner, an estimate).
   * - N3
     - Luma strength 1 still needs ``p2`` exactly for ``P1``: at ``qa`` 40,
       ``p1`` 7C, ``p0`` 7E, ``q0`` 86, ``q1`` 86, ``p2`` 78 gives ``P1`` 7C
       and ``p2`` 84 gives 7E with the same stored magnitude.
     - minor
     - UF keeps the sign of ``p2`` - ``p0`` beside UR's magnitude, as
       before; the specification says that the filter recovers ``p2``
       wherever a rule uses it.
     - Bench run ``mixed_fields``: intra and inter top edges with ``p2`` on
       both sides of ``p0``.
   * - N4
     - The coded-block bits no longer decide anything, so their store in NV
       and their path from the parser would be logic that serves no
       function.
     - minor
     - The bits are ignored at the header and no longer carried or stored.
     - Bench run ``arithmetic``: ``P_INTER`` inner edges with ``cbp`` 0xF
       stay unchanged.
   * - N5
     - The top-left candidate D must be the macroblock above and to the left,
       not the current row's left neighbor: in a 3 x 2 field, (2, 1) with A
       (0, 0), B (20, 0) and D (30, 0) must predict (30, 0).
     - minor
     - D is read from the row above.
     - Bench run ``arithmetic``: "distance median" at (2, 1) with D in
       place of C.
   * - N6
     - A co-located reply with distance 0 has no value of 16384 / ``dc``.
     - minor
     - A distance of 0 gives a scaled vector of 0 (specification, Vector
       prediction).
     - Model and RTL agree by construction; no bench case yet.
   * - N7
     - Clearing the clk half of the count handshake with ``hresetn`` would
       release clk registers at any clk phase.
     - minor
     - ``hresetn`` reaches the clk half through a reset synchronizer on
       clk, and ``rst_n`` the hclk half through one on hclk.
     - Bench run ``fabric_reset`` (``MV_LATENCY`` read in every ``hclk``
       cycle after ``hresetn``); the sign-off's crossing check.
   * - N8
     - With the BIST enables cut by ``test_mode``, a fall of ``test_mode``
       with the controller's registers left at 1 by shift makes an access on
       the same edge.
     - minor
     - ``test_mode`` falls only while ``rst_n`` is low, which clears the
       controller (integration manual, Scan).
     - ``make sram-test-mode`` (no BIST pin high in test mode); the rule
       itself is a requirement on the chip.
   * - N9
     - The requirements name four-tap luma filters, and the plan six taps.
     - minor
     - The six-tap quarter filters are the standard's four-tap half-sample
       and quarter-sample stages composed; the specification says so.
     - None needed.
