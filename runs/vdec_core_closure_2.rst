Closure of the partition: ECO stage and the rebuild of record
=============================================================

This record follows runs/vdec_core_closure_1.rst. It starts from E10, the
first full ECO round on R9, which the stage's own check rejected on a worse
setup slack, and covers the fix, the rounds on R9 that followed, and R11,
the partition rebuilt from a clean build folder on the closure flow.

E10's setup path
----------------

The worse path of E10 is the same endpoint as R9's only setup miss, read on
the round's own extracted parasitics at the slow corner (func mode)::

     1    0.109    0.553    0.443    8.363 v u_tmgr/_0805_/Y (sg13g2_nand2_2)
     2    0.011    0.193    0.202    8.960 v u_tmgr/_0807_/Y (sg13g2_nand3_1)
     1    0.006    0.115    0.174    9.135 ^ u_tmgr/_0916_/Y (sg13g2_nor2_1)
                                     -0.026   slack (VIOLATED)

R9 had the same cells, with the late input on pin B of ``_0916_`` and a
slack of -0.010 ns. The round's setup repair saw the endpoint at -0.001 ns
and its only move was a pin swap, which it judged at +0.021 ns::

    [INFO RSZ-0043] Swapped pins on 1 instances.

A swap changes the pins of two nets, but the extracted network that the
repair reads still ends on the old pins until the nets are routed again,
so the repair judged the swap on parasitics that no longer applied. Once
routed, ``_0916_`` took the late input on pin A and was 13 ps slower, and
``_0807_`` drove 1 fF more. The repair also stopped at zero slack, where the
rerouted nets of the round need a margin.

The path itself comes from ``tile_valid``, whose pin is on the north edge at
x 488 um, while the tile manager's write-enable logic sits at x 1,720 to
1,765 um and y 650 to 1,050 um. Two ``buf_16`` drive the 1.2 mm across, and
a ``nand2_2`` drives the 0.11 pF down to the register. The link's budget
(3.9 ns plus the strip's 0.7 ns) leaves 1.85 ns for this wire and logic.

The one capacitance miss of E10 is ``u_tmgr/hold23840/X`` (0.32 pF against
0.30 pF), a delay cell that the round's hold repair put at a driver, where
it drives the driver's whole wire. New nets have no parasitics in the round
(EST-0027), so the next round's design repair, which reads the routed wire,
is where it is mended.

Fix: the setup repair of each round now works to a margin of 0.05 ns
(``ECO_SETUP_MARGIN``) and swaps no pins (commit 3f5cb02).

R11 and R12: the rebuild
------------------------

R11 was started from synthesis in an empty build folder at commit 3f5cb02,
eight threads. Its placement and tree were those of the closure flow
(timing-driven placement, band trees, two-pass band balance, SRAM lead with
the climb take-back). The SRAM lead's log showed a fault that R10 had only
hinted at: the climb up the tree had no bound in space, so three macros
were fed from the clock pin's own net at the north edge::

    sram clock lead: u_tmgr/u_tb0/g_256x64.u_macro from clock_trunk_pin_net through a second buffer, 2.511 ns -> 1.431 ns (wanted 1.900, inputs 1.600)
    sram clock lead: u_uf0/g_256x32.u_macro from clock_trunk_pin_net through a second buffer, 2.738 ns -> 1.320 ns (wanted 1.900, inputs 2.202)
    sram clock lead: u_uf1/g_256x32.u_macro from clock_trunk_pin_net through a second buffer, 2.740 ns -> 1.643 ns (wanted 1.900, inputs 2.261)

TB0 stands at the south edge, 2.7 mm of wire from that net with both macro
rows between, which is the kind of branch that the band trees were built to
avoid (R7).
The placement estimate sees none of the detour. A step up the tree now
stays in the macro's band and within 1,200 um of the buffer that it feeds,
and a step that ends further past the target than the macro stood before it
is taken back (commit 19e3c57). R11 was stopped in global route.

R12 takes R11's placement (same commit for every stage up to placement) and
builds the tree again with the fix. Every lead now comes from its band, and
the macros stand at 1.73 to 2.10 ns against the 1.90 ns wanted::

    sram clock lead: u_tmgr/u_tb0/g_256x64.u_macro from clock_band_1_net through a second buffer, 2.270 ns -> 1.881 ns (wanted 1.900, inputs 1.553)
    sram clock lead: u_uf0/g_256x32.u_macro from clknet_0_clock_band_1_net through a second buffer, 2.135 ns -> 1.890 ns (wanted 1.900, inputs 2.079)
    sram clock lead: u_dbf/u_ur3/g_256x64.u_macro from clknet_0_clock_band_2_net through a second buffer, 2.714 ns -> 2.104 ns (wanted 1.900, inputs 1.637)

After the tree's repairs R12 stands at +0.014 ns of setup (R9: -0.042 ns),
with 373 hold buffers, at ``u_tmgr/write_enable[0]`` again.

R12 stopped in global route with an error of the router's pin access::

    [INFO FLW-0758] limit_buffers: 1 buffers after clock_trunk_channel (max_slew), 748 fF
    [INFO RSZ-0094] Found 963 endpoints with setup violations.
       0* | ... |   -1.212 |  ... | u_interp/ufw_data\[3\]$_DFF_PN0_/RESET_B
    [ERROR DRT-0073] No access point for limit_buffer_1/X (sg13g2_buf_4).

Three faults met here. The limit step had taken a clock net for a signal
net and put a ``buf_4`` after the trunk's ``buf_16`` (R10 had done the same
on both trunk nets), the new
buffer stood on its driver unlegalized when the setup repair asked the
router for its pins, and the trunk itself was over the slew limit. A
global route of R12's tree alone showed why::

    Net clock_trunk_channel_net
     Wire capacitance: 0.715-0.715
     clock_band_1/A input (sg13g2_buf_16) 0.016-0.016 (1319, 244)
     clock_band_2/A input (sg13g2_buf_16) 0.016-0.016 (1404, 1034)
    clock_band_1/A                          2.51    3.05   -0.54 (VIOLATED)

The band roots were built in the channel at x 914 um, but the tree builder
moves the root of each net in ``-clk_nets`` to the middle of its sinks
(shown by a session that printed the roots before and after
``clock_tree_synthesis``: band 1 from (914, 343) to (1308, 245), band 2
from (914, 622) to (1393, 905)). The trunk then ran 1.2 mm of thin wire
round the macro rows, as in R9, where it happened to route under the limit.
The slow trunk is also the likely cause of R10's hold misses of -1.2 ns at
TB0's data inputs: TB0 took its clock from band 1's root, behind the trunk,
while the registers that drive those inputs did not wait for it.
The roots are now put back on their sites after the builder, so that the
trunk stays in the channel and each root drives its first level along its
own band. The limit step takes only signal nets, and the new buffers are
legalized before the setup repair (commit dcfb4af). R13 builds the tree
again from R12's placement with these fixes.

E11: the ECO stage on R9
------------------------

E11 runs the mended stage on R9's routed database (the stage of commit
3f5cb02, six threads). The first round reached setup, and the second took
the last capacitance miss and the fast hold misses, so the stage stopped on
a clean report after two rounds (about 40 and 25 minutes)::

    core-eco: func slow setup -0.010 -> 0.001 ns
    core-eco: func fast hold -0.182 -> 0.009 ns
    core-eco: round 2, eco_r2, ...
    core-eco: func slow max_capacitance violations 1 -> 0
    core-eco: func fast hold 0.009 -> 0.048 ns
    core-eco: round 2 left the partition clean

=====================================  ===============  ===============  ===============
Figure (the ECO stage's report)        R9               E11, round 1     E11, round 2
=====================================  ===============  ===============  ===============
func setup, slow (worst, ns)           -0.010           +0.001           +0.001
func hold, slow / fast (ns)            +0.045 / -0.182  +0.123 / +0.009  +0.123 / +0.048
Slew, capacitance, fanout (slow)       3, 0, 5          0, 1, 0          0, 0, 0
Cells added, nets routed again         --               281, 366         11, 7
=====================================  ===============  ===============  ===============

``make core-eco-gds core-signoff`` on E11 then gave the first sign-off run of
the closure pass. Slack and clocks pass (setup +0.0013 ns, hold +0.036 ns,
port skew and clock-pin slew within their limits), as do DRC, LVS, IR,
antenna, routing, gate-level simulation and every other check, and the run
fails only where its own rows are out of date and on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dbf/u_ur3/g_256x64.u_macro/A_DOUT[42] 64.52 fF (at most 64)
    fail pending/*: nothing fails under the pending row vdec_core:slack: remove the row
    fail pending/*: nothing fails under the pending row vdec_core:clocks: remove the row
    SIGNOFF FAIL vdec_core (not signed off): 24 passed; failed: slack, clocks, record; open: electrical

The ECO's limit step read only the standard cells' limits, so an SRAM
output over its 64 fF was left alone. The stage's own extraction put it at
65 fF, but its report counted no miss: ``report_check_types -violators``
leaves this pin out, while the same report without ``-violators`` marks it
as violated::

    --- -format end
    u_dbf/u_ur3/g_256x64.u_macro/A_DOUT[42]    0.06    0.06   -0.00 (VIOLATED)
    --- -violators -format end
    (nothing)

The stage's report now counts from the worst-pin report whenever the list
of violators is empty. Run again on E11's final database and parasitics it
gives ``func slow max_capacitance 1`` where the stage had written 0, and on
R13's it still gives 0 for every limit, so R13's ECO rounds stand as they
were. The limit step's own list of slew and fanout misses still comes from
``-violators``, so a pin that only the worst-pin report shows is left to
sign-off; the capacitance of macro outputs is covered by the margin below.
Changing that list would change global route, which uses the same step.

The ECO's limit step now also holds the
SRAMs' outputs with the same 5% margin, with its buffer placed outside the
macro (commit d25407a). On E11's database the step now finds two such
outputs (UR3 at 65 fF, UF0 at 62 fF), where it found none before. E11
stands on R9, whose tree and routing come from commit 7fd55ad, so it is
not a run of record; the rebuild R13 is.

T14: the top on E11's views
---------------------------

To see the top against a partition that meets its own timing, the top was
built on E11's views (``make core-abstract top-finish`` at commit d25407a,
six threads, 7 minutes for the top). The partition's mean register
insertion reads 2.505 ns at the slow corner, and the top feeds u_core/clk
from it. Sign-off's timing groups alone (``signoff run signoff/vdec.toml
--only slack,clocks,electrical``) pass: 84 slack items, 32 clock items and
37 electrical items.

``make flat-timing`` on E11 and T14 passes func, func_off and bist at both
corners (setup +0.126 ns, hold +0.014 ns at the fast corner), and shift at
the slow corner, but fails shift at the fast one::

    flat-timing: shift fast: setup 6.721 ns (tns 0.000), hold -0.301 ns (tns -12.780)
        hold    -0.301  in      test_mode -> u_core/u_mbrx/rsw_data[34]$_DFFE_PN0P_/RESET_B

In shift the top launches ``test_mode`` on ``hclk`` as well as on ``clk``,
and ``hclk``'s tree is short (0.264 ns at the fast corner). The path passes
three of the top's hold cells and the partition's reset bypass to a
removal check at a register clocked at 1.991 ns. The partition's own
budget for ``test_mode`` holds its earliest arrival at the partition's mean
clock arrival (1.709 ns here), but its timing views come from the flow's
constraints, which leave ``test_mode`` untimed, so the views carry no hold
arc for the pin, and neither the top's hold repair nor the top's sign-off
on the views can see the requirement. In T13, on E8, the same paths were not
among the worst.

The final views are now written from the constraints that the ECO wrote,
with the false path from ``test_mode`` taken out (``make core-view-sdc``,
commit 67dff6e), and the views' early form for CI is unchanged. The fast
view then carries a hold arc of 0.807 ns on ``test_mode`` against ``clk``,
which it had none of before. T15 is the top built again on those views of
E11; its hold repair delays the pin, and flat timing passes in every mode::

    flat-timing: shift fast: setup 6.717 ns (tns 0.000), hold 0.018 ns (tns 0.000)
        hold     0.045  in      test_mode -> u_core/u_mbrx/rsw_data[34]$_DFFE_PN0P_/RESET_B
    flat-timing: PASS

Sign-off's slack, clocks and electrical checks of the top still pass on
T15 (84, 32 and 37 items).

R13: the partition of record
----------------------------

R13 took R12's placement, the tree with its band roots put back at the
trunk (commit dcfb4af), and eight threads. After the tree, setup stood at
+0.090 ns. Once routed, the two trunk nets carry 0.149 and 0.150 pF (the
final SPEF), where R12's trunk net to the band roots had 0.75 pF at global
route, and global route's limit step found only one signal net. Global
route's repairs ended at -0.843 ns (``u_mvp/result[21]``). Detailed routing
took 55 minutes with one antenna round and ended with 0 markers and 0
antenna violations. The partition to GDS took 1 h 48 min in all
(``make core-finish``, placement included).

Routed, before any ECO, R13 stood at -0.341 ns of setup on two endpoints
and -0.190 ns of hold at the slow corner on one (-0.249 ns fast)::

     2    0.239    1.506    1.353    4.033 ^ u_mvp/median_y[7]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.329    1.044    1.128    5.161 ^ place20162/X (sg13g2_buf_2)
     1    0.288    1.866    1.359    9.072 ^ u_mvp/_4484_/Y (sg13g2_a21oi_2)
                                     -0.341   slack (VIOLATED)

The path is the vector predictor's median into its final register, with
three drivers that routing left on long wires. The hold miss is a scan
path between two queue registers on different clock branches, 0.86 ns
apart (``u_mvp/queue_entry[11]`` to ``u_mvp/queue_entry[9]``, SCD). The ECO
stage (commit d25407a, run E12) cleaned both in two rounds, 41 minutes::

    core-eco: func slow setup -0.341 -> 0.183 ns
    core-eco: func slow hold -0.190 -> 0.041 ns
    core-eco: func fast hold -0.249 -> 0.048 ns
    core-eco: round 2 left the partition clean

=====================================  ===============  ===============  ===============
Figure (the ECO stage's report)        R13, routed      round 1          round 2
=====================================  ===============  ===============  ===============
func setup, slow (worst, ns)           -0.341           +0.183           +0.185
func hold, slow / fast (ns)            -0.190 / -0.249  +0.041 / +0.048  +0.042 / +0.050
shift hold, fast (ns)                  -0.249           -0.005           +0.050
Slew, capacitance, fanout (slow)       3, 1, 6          0, 0, 1          0, 0, 0
Cells added, nets routed again         --               208, 327         9, 10
=====================================  ===============  ===============  ===============

The first round's limit step put buffers on two SRAM outputs (UR3 at
67 fF, UR4 at 64 fF), which the stage had left alone before commit d25407a.

Sign-off of R13 (``make core-eco-gds core-signoff``) passed every check
whose rows were current: slack (setup +0.185 ns, hold +0.034 ns), clocks,
electrical, DRC, LVS, IR, antenna, routing, gate-level simulation and the
rest. It failed only because the pending rows of slack, clocks and
electrical no longer failed, and because its figures differ from the
recorded ones of E8. Those rows were taken out, and the run was made again
with ``--record``, which ``make core-signoff`` now passes::

    clocks port_skew/func/slow_1p08V_125C/clk 0.47595 ns (at most 0.5), u_mbrx/beat_data[62]$_DFF_PN0_/CLK at 3.034, mean 2.558; 0 of 415 port registers over
    clocks slew/func/typ_1p20V_25C 47.572 ps (at most 150), u_dbf/u_edge/alpha[1]$_DFF_PN0_/CLK; 0 of 6519 pins over
    electrical capacitance/func/slow_1p08V_125C 0 pins over; worst u_dbf/u_ur2/g_256x64.u_macro/A_DOUT[36] 57.73 fF (at most 64)
    ir drop/VSS 0.18425 % (at most 0.5), 2.21 mV at u_dbf/u_ur4/wire23429 (1603.56, 763.183)
    SIGNOFF PASS vdec_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

The port skew passes with 24 ps to spare at the slow corner, the least
margin of the run.

``make clock-report`` on R13 and T16 gives the partition's register
insertion as 2.159 to 3.081 ns (mean 2.506 ns) at the slow corner, and the
top leads u_core/clk by 2.536 ns, so the partition's registers stand
0.030 ns ahead of the strip's on average. The spread inside the partition
(0.92 ns) comes mostly from the gated trees, below.

T16: the top on R13's views
---------------------------

``make core-abstract top-finish`` on R13 (views from the constraints of
``core-view-sdc``, four threads) built T16. Sign-off's slack, clocks and
electrical checks of the top pass (84, 32 and 37 items), and the project's
checks of the final netlists of R13 and T16 pass: ``flat-timing`` in every
mode at both corners (worst setup +0.343 ns, worst hold +0.017 ns, both
inside the partition's margins), ``clock-report``, ``upf-check``,
``scan-shift``, ``isolation``, ``bist-netlist``, ``bist-power`` and
``wells-check`` (9 rules, no marker). BIST group 2 draws 94.00 mW against
101.21 mW in the workload's peak slot, 0.93 times, on these netlists.

The top's whole sign-off run, most of which is the latch-up deck, was not
made in this pass. Every other check was run on T16 (``signoff run
signoff/vdec.toml --only`` with all checks but ``drc`` and ``record``)::

    PASS  slack        84 of 84 items passed, 96 s
    PASS  lvs          10 of 10 items passed, 453 s
    PASS  gatesim      22 of 22 items passed, 673 s
    OPEN  mutants      1 of 2 items passed, 835 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PARTIAL vdec (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, faults; not run: drc, record

The mutant draw stays open on its ``tool:`` row, retried with signoff 1.6d
at commit d25407a with the same result (survivor 32 undecided).

Classes of the closure
----------------------

==========================  ==========================  ==========================  ================
Class                       Before (E8, T12)            Now (R13, T16)              State
==========================  ==========================  ==========================  ================
1, partition setup          -0.654 ns                   +0.185 ns (sign-off)        closed
2, hold                     -0.065 / -0.108 ns          +0.034 ns (sign-off)        closed
3, electrical               3 slew, 6 capacitance       0, 0 (sign-off)             closed
4, clocks                   port skew 0.578 ns          within limits (sign-off)    closed
5, across levels            flat -0.323 / -0.076 ns     flat +0.343 / +0.017 ns     closed on T16
6, BIST power               1.01 of the peak slot       0.93 (final netlists)       closed on T16
7, ECO stage                one round                   two rounds, clean           closed
==========================  ==========================  ==========================  ================

Seen and left alone
-------------------

* The tree builder's latency balancing finds no path to 1,001 register
  pins behind clock gates once it is given ``-clk_nets`` (CTS-0179), so the
  gated trees are not balanced against the band trees. On R11's tree the
  gated registers arrive 0.225 ns later than the ungated ones on average
  (3.461 against 3.236 ns in the placement estimate), and R13's routed
  partition spreads 0.92 ns. The repairs absorb it, at the cost of hold
  cells (373 after R12's tree), and sign-off's port skew passes.
* The tile link's ``tile_valid`` pin stands 1.2 mm from the logic that it
  feeds, so ``u_tmgr/write_enable[0]`` is among the worst paths of every run
  until the ECO.
* Global route reads setup 0.5 to 1.2 ns worse than the routed and
  extracted design (R9: -0.702 to -0.010 ns, R13: -0.843 to -0.341 ns), so
  the judgement at global route is coarse for this partition.
* The views count the clock pin's driving cell into their arcs when the
  constraints drive the pin. The flow's constraints leave ``clk`` undriven,
  so the views are written without it.
* ``limit_buffers.tcl`` keeps a ``net_driver`` of its own, which returns
  ``NULL`` where the shared one in ``clock_nets.tcl`` returns an empty list.
  No session uses the limit step's copy after the shared one is sourced, so
  the two do not collide today; merging them would change a script that
  global route runs, and was left for a rebuild.
