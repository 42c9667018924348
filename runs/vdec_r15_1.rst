Release 1.2: the routed partition finished and repaired, the top, and sign-off (E13, E14, T22, T23)
====================================================================================================

Q8 (runs/vdec_core_r14_1.rst; release 1.2's RTL at commit 2337a6f, whose
design files are those of every later commit of this record but
``rtl/vdec_cdc.sv``, which belongs to the strip) was taken from its routed
database through the flow's finish, the ECO stage, the views and the top.
All flow steps ran at eight threads (``NUM_CORES=8``) on this machine, from
the committed make targets, each started by hand from the stage that
changed; the sign-off runs used the committed thread counts.

Finish of Q8
------------

``do-finish`` of the base variant (fill, final report with the flow's own
extraction, 8 minutes). The stock final report, both corners in one session,
flow mode::

    setup +0.150 ns (TNS 0)     hold -0.161 ns (TNS -1.742, 30 endpoints)
    max slew 6 pins (worst u_tmgr/_1520_/Y 4.79 ns against 2.51)
    max fanout 23 drivers over 8 (place21893/X 22)
    cell area 2.255 mm2 with the 14 SRAMs and fill, 513 antenna diodes

These are the routed partition's figures before the ECO stage; the stage's
own report (below) reads the same database on sign-off's extraction.

The ECO stage (E13, E14)
------------------------

The first ``make core-eco`` (the stage of commit 85758d4) routed its changes
clean (3,518 violations at the first pass, 0 after four), then found 9 antenna
violations, inserted 13 diodes and stopped in the next detailed route::

    [ERROR DRT-0352] Input route guides are congested.

The ECO's incremental global route of 447 changed nets ends with some
overflow (GRT-0115, a warning), and the antenna repair's own incremental
route then marked the guides congested, which the detailed router refuses.
From commit a706654 the repair routes with ``-allow_congestion``, as the
flow's global route stage does; the detailed router clears such local
overflow. The stage then ran two rounds (06:10 to 07:02 UTC)::

    E13  209 cells added, 110 resized, 447 nets routed again, 0 router and 0 antenna violations
         func slow setup  0.188 -> 0.041 ns     func slow hold -0.071 -> 0.134 ns
         func fast hold  -0.154 -> 0.049 ns     shift fast hold -0.154 -> 0.046 ns
         max slew 6 -> 0, max capacitance 1 -> 0, max fanout 20 -> 1 (23 -> 1 in shift)
    E14  9 cells added, 2 resized, 17 nets routed again, 0 router and 0 antenna violations
         func slow setup  0.041 -> 0.102 ns     func fast hold 0.049 ns   shift fast hold 0.046 -> 0.049 ns
         every limit 0: "round 2 left the partition clean"

E13 took 33 minutes (most of it the detailed route and its antenna round,
each rerunning pin access over 63,494 instances) and E14 19 minutes. E14 is
the variant ``eco``, the partition of record; ``make core-eco-gds`` wrote
its final report and GDS in 10 minutes.

Views and the top (T22)
-----------------------

``make core-abstract`` wrote the three views of ``eco`` in three sessions
(about one minute each) and measured the partition's clock: 7,578
registers, mean insertion 2.307 ns at the slow corner. ``make top-finish``
built the top on them (commit a706654) in under ten minutes. The project's
checks of both final netlists: ``upf-check``, ``top-check-grid``,
``clock-report``, ``scan-shift``, ``isolation``, ``bist`` and
``wells-check`` passed; ``flat-timing`` failed::

    shift slow: hold -1.923 ns (tns -3.845)    shift fast: hold -0.935 ns (tns -2.104)
    u_cdc/u_fabric_reset_sync/stage[0,1]/RESET_B, removal from hresetn (hclk's port) against clk
    shift fast, across u_core: hold -0.049 ns  u_regs/cfg_dist[19] -> u_core/u_mvp/store_distance[4]/D

Two causes, both new with release 1.2:

- The count handshake's reset synchronizer on the ``clk`` side
  (``u_fabric_reset_sync``) took ``hresetn`` in every mode, against the
  rule of the interface specification that in ``test_mode`` every ``clk``
  register takes its reset from ``rst_n``. In shift, where both clocks
  share one waveform, ``hresetn`` is released from ``hclk``'s 0.3 ns tree
  into ``clk`` registers whose clock arrives at 3.3 ns (slow). From commit
  039e166 the synchronizer takes ``clk_reset_n`` (``rst_n`` in test mode)
  while ``test_mode`` is high; mission behaviour is unchanged (``make
  bench`` 12 of 12). ``make scan-shift`` now also shifts with ``hresetn``
  asserted, where every ``clk`` chain must pass: on T22's netlists it
  fails on chain 8, the strip's ``clk`` chain::

      hresetn_low: chain 8: 56 flops, 1094 bits checked, FAIL: 544 wrong (0 unknown), first in cycle 56, expected 1, got 0

  and on T23's it passes. Shift still timed the mux's ``hresetn`` input,
  since ``test_mode`` is a timed input there, not a case; commit a915635
  leaves out hold from ``hresetn`` into ``clk`` in shift, with that reason.
- The fast view gives 0.680 ns of hold at ``cfg_dist[19]`` (its arc to
  ``clk``), where the flat netlist needs 0.755 ns: a top timed on views
  read +0.026 ns on that path and the flat netlist -0.049 ns. From commit
  039e166 the top's flow mode sets 0.15 ns of hold uncertainty from
  ``hclk`` to ``clk`` (sign-off's modes keep 0.05 ns), so its repair keeps
  0.1 ns more on these crossings.

T23
---

The top again from synthesis on the same views (commit 039e166; 3 minutes,
stock final report setup +0.401 ns, and a hold figure of -2.12 ns that is
flow mode's removal check from ``hresetn`` through the mux, which no
sign-off mode times). Flat timing with commit a915635's constraints (both
levels linked, each level's final parasitics, every mode)::

    func     slow: setup 0.423 ns, hold 0.108 ns     fast: setup 1.425 ns, hold 0.047 ns
    func_off slow: setup 0.423 ns, hold 0.108 ns     fast: setup 1.425 ns, hold 0.047 ns
    shift    slow: setup 2.491 ns, hold 0.003 ns     fast: setup 5.198 ns, hold 0.001 ns
    bist     slow: setup 0.423 ns, hold 0.108 ns     fast: setup 1.425 ns, hold 0.047 ns
    flat-timing: PASS

The shift hold of +0.001 ns is ``mbist_en`` into
``u_linkctl/core_released`` in the strip, whose port budget is taken from a
reference register; the top's own timing on views reads +0.058 ns there.
Across the partition's edge the worst shift hold is +0.021 ns
(``cfg_parity`` into ``parity_code[5]``, fast).

The other checks on T23's netlists::

    scan-shift     ten chains (948, 947, 947, 947, 950, 945, 947, 947, 56 and 121 flops), 1,150 cycles,
                   both resets high: PASS; hresetn asserted: chains 0 to 8 pass, chain 9 (hclk) not judged
    isolation      608 checks, 0 errors, 5,055 cycles; 741 of 7,578 partition flops unknown after the second field
    clock-report   largest clock fanout 8, none over; utilization 61.1% of the top's core (reported only)
    upf-check      vdec: 4 commands accepted, 28 not checked, 0 failed
    top-check-grid 2 passed, 0 failed
    wells-check    9 rules, no marker on the partition's full layout
    bist           mbist_done 15,378 cycles after mbist_en, every macro 2,560 writes and reads: PASS;
                   BIST group 2 draws 98.57 mW (macros 45.17 mW) against the workload's peak of
                   118.76 mW, ratio 0.83 (typical corner, an estimate)

Sign-off of the partition (E14)
-------------------------------

``make core-signoff`` (``signoff run signoff/vdec_core.toml -j 4 --record``)
on the variant ``eco``, started at 07:49 UTC beside the views, the tops and
their checks, 2 h 13 min (placement 20 min, routing 46 min, lvs 71 min,
the bench, coverage and gate-level runs of a 51,677-cell netlist most of
the rest)::

    figures: bench_cycles_per_mb=572 bench_mb_latency_cycles=1917 bench_mv_latency_cycles=8 synth_cells=51677 die_area_um2=3.3663e+06 core_area_um2=3.3014e+06 cell_area_um2=1.0651e+06 wire_length_um=5.2205e+06 power_mw=87.181 period_ns=7.142 setup_slack_ns=0.10162 hold_slack_ns=0.051327 timed_endpoints=83448 exceptions=8 excepted_endpoints=644 max_delays_ns=7.142
    SIGNOFF PASS vdec_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Its static drop with ideal supplies at the partition's pins is 2.26 mV
(0.19%); its clock latency 2.34 ns and skew 1.42 ns across the four band
trees (reported by the command, not judged). The run began with the RTL of
a706654; the strip's ``rtl/vdec_cdc.sv``, which is among the partition's
bench files but not its design files, changed (039e166) while it ran, so
the run's later simulation builds (its bench was seen compiling at 08:36)
read the later file, and the partition's own RTL is that of 2337a6f
throughout.

Sign-off of the top (T23)
-------------------------

``make top-signoff`` waits for the partition's report: started at 08:47
UTC before that report existed, its drc and lvs items stopped at once
(``macro.report: there is no file build/signoff/vdec_core/report.json``)
and it was stopped. Started again at 09:35 with the committed single job,
its placement item alone took 21 minutes, so it was stopped at 09:57 and
started once more with four jobs (``SIGNOFF_TOP_JOBS=4`` on the command
line, commit a915635). By 10:58 UTC, when it was stopped unfinished for
this record's commit, it read::

    PASS  lock, size, structure, design, placement, equiv, antenna
    PASS  grid         9 of 9 items passed, 1214 s
    FAIL  crossings    25 of 26 items passed, 2370 s
            fail unlisted/shift: 4 crossings with no [[crossing]] entry: hresetn (hclk) to
            u_cdc.u_fabric_reset_sync.stage[1] (clk), rst_n (clk) to u_cdc.u_decoder_reset_sync.stage[1] (hclk)

The count handshake's two reset synchronizers were listed as reset
crossings in func, func_off and bist only; in shift, where ``test_mode`` is
timed rather than held, the check sees both. Commit b49b764 lists them for
shift with their reasons, and ``signoff run signoff/vdec.toml --only
crossings`` on T23 then passes 28 of 28. The items not reached (slack,
clocks, ir, lvs, drc, gatesim, mutants, levels, goals and the rest) were not
run on T23; the mutant draw of the CI rehearsal of a915635 caught 25 of 30,
below the score, so the top stays open under ``vdec:mutants:all`` even once
every other item passes.

CI rehearsal
------------

A clean clone of commit a915635 ran ``bash .ci/run`` with an empty HOME in
1,602 s (27 minutes) beside the partition's sign-off, and passed; its
mutant draw caught 25 of 30 (3 others proved equivalent), the survivors of
``signoff/pending``. Commit b49b764 changes only the top's sign-off
configuration; ``signoff run --early`` of the top on that rehearsal's
netlist passed its three items with it.
A clean clone of commit 2395532 (with b49b764) then ran ``bash .ci/run``
the same way in 2,074 s (35 minutes, partly beside ``make
scan-shift-cases``) and passed, its mutant draw again 25 of 30.

``make scan-shift-cases`` on T23's netlists, with the bad partition netlist
(chains 2 and 6 swapped at their inputs, chain 5 open) and the new second
run, still names exactly chains 2, 5 and 6 in the run with both resets high
(chain 5 with 205 unknown bits) and passes (368 s for both runs).
