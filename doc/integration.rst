Blaine-VDEC chip integration
============================

The chip takes Blaine-VDEC as one hard macro, ``vdec``, of 2,797.44 x
1,398.60 um with two supplies and a shared ground. An always-on strip along
the north edge runs on VDD and holds the AHB-Lite slave, the registers, the
clock-domain crossing, the reset synchronizers, the link control and the
clamps. The partition ``u_core`` below it runs on VDD_DEC, which the chip
switches, and holds the decoding logic and the 14 SRAMs. The block has no
power switch of its own. Every port lies in the strip and is buffered there
by an always-on cell, so the chip sees the same pins in every power state.

This manual is of release 1.2, which is not signed off. Its layout is the
partition E17 and the top T25 (record "Release 1.2 with antenna diodes at
every hardened edge"); the partition's sign-off passes on E17, and the
top's sign-off has not been run whole on T25. The section Antennas gives
figures of that layout. Every other figure below that comes from a layout
or a netlist is of release 1.0.1, the last release signed off, and names
its run, as in the project's run table (Runs). Both of release 1.0.1's
levels come from one ``make signoff`` of a clean clone of commit d42770b
(record "One make signoff of one commit (R15, T18)"): the partition R15,
repaired by the ECO stage, and the top T18, built on R15's views.

Outline and pins
----------------

The signal pins of T18 lie on three edges of the strip. Ports, directions
and timing of every pin are in the interface specification, section Ports of
``vdec``.

=======  =====================================  =====  ======================
Edge     Ports                                  Pins   Layers
=======  =====================================  =====  ======================
West     ``hdr_*``, ``tile_*``, ``req_*``       248    Metal3 (153), Metal5
                                                       (95)
East     ``pix_*``                              131    Metal3
North    ``clk``, ``rst_n``, ``hclk``,          116    Metal2, between 30%
         ``hresetn``, ``ahb_*``, ``irq``, test         and 70% of the width
         and BIST ports
=======  =====================================  =====  ======================

The west and east pins stay within the strip's height, 128.52 um at the top
of the core. Signals inside the block are routed on Metal1 to Metal5.
TopMetal1 and TopMetal2 carry only the block's supply straps: VDD and VSS
over the strip, VDD_DEC and VSS over the partition.

Antennas
--------

The LEF views carry no antenna figures, so the chip's antenna check cannot
see the gates behind ``vdec``'s pins. The block therefore guards them
itself: each cell input that an input port of ``vdec`` drives has an antenna
diode (``sg13g2_antennanp``) beside it, joined to the net on Metal1, so the
chip's wire into any input pin is guarded from the lowest metal on,
whatever layers it takes. Inside the block the same holds at every hardened
edge: beside each input pin of the partition and each cell input that the
partition drives, at the top, and beside each gate behind an input port of
the partition and each input pin of its 14 SRAMs, whose LEFs count only
part of the wire inside them. The flow adds these diodes after the clock
tree (``flow/scripts/block_diodes.tcl``) and ``make block-diodes`` checks
both final databases. The chip should put a diode beside each of its own
gates that a ``vdec`` output drives, for the same reason at its level.

The block's layout is checked against the kit's antenna rules with the
partition's and the SRAMs' contents merged in, read so that a diode or a
driver guards a gate only from the metal layer that joins it (``make
antenna-strict``); the kit's own antenna deck and the sign-off's antenna
check give a net its diode wherever any higher layer joins one.
Release 1.2's layout (the partition E17 and the top T25, record "Release
1.2 with antenna diodes at every hardened edge") passes that reading with
no failing gate; two gates of one input of a scan flop inside the partition
(``u_mvp/g_factor[1].u_factor/factor3[1]``) read a ratio of 200.7 against
200 in every metal layer from Metal2 up, which the check lists and accepts
up to 220. The first top on the same partition, T24, with the block diodes
of both levels removed fails it on 24 gates, at ratios up to 699 (``make
antenna-strict-bare``).

Supplies
--------

VDD and VDD_DEC are 1.2 V, and VSS is the ground of both. The chip feeds
the three nets at the taps below, on the block's TopMetal2 straps, in um
from the lower left corner of the die. The sign-off's IR drop figures hold
for feeds at exactly these points (``[power]`` of the top's sign-off
configuration).

========  =====  ==========  ==================================================
Net       Taps   y (um)      x (um)
========  =====  ==========  ==================================================
VDD_DEC   6      28.98       249.92, 709.44, 1,168.96, 1,628.48, 2,088.00,
                             2,547.52
VDD       4      1,339.38    364.80, 1,054.08, 1,743.36, 2,432.64
VSS       3      49.14       479.68, 1,398.72, 2,317.76
VSS       3      1,319.22    479.68, 1,398.72, 2,317.76
========  =====  ==========  ==================================================

The south taps sit on the lowest VDD_DEC and VSS straps and the strip's taps
on the VDD and VSS straps nearest the strip's middle. Each tap stands at the
middle of an equal share of the core's width.

=============  ==========================  =======================================
Layer          Nets                        Straps
=============  ==========================  =======================================
TopMetal2      VDD, VSS (strip),           horizontal, 5.0 um, each net at a
               VDD_DEC, VSS (partition)    pitch of 40.32 um
TopMetal1      VDD, VSS (strip),           vertical, 5.0 um, each net at a pitch
               VDD_DEC, VSS (partition)    of 40.32 um; the VSS straps run on
                                           across the gap, so VSS is one net
Metal5         VDD, VSS (strip),           1.84 um, pitch 30.24 um. The
               VDD_DEC, VSS (partition)    partition's straps are its supply pins.
Metal4         as Metal5                   1.84 um, pitch 50.4 um (strip) and
                                           100.8 um (partition), and the
                                           partition's ring of 2.0 um
Metal1         as Metal5                   0.44 um rails along the cell rows
=============  ==========================  =======================================

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``) are on VDD_DEC, so the
memories lose their contents with the partition.

Power
-----

Every power figure is an estimate at the typical corner, with activity from
a simulation without cell delays, so glitch power is left out.

=================================  ==========  ======================================  ==========
Figure                             Value       Basis                                   Run
=================================  ==========  ======================================  ==========
Partition, workload                73.27 mW    sign-off power, routed parasitics       R15
Both levels, workload              76.14 mW    sign-off power, the partition taken     T18 [#r]_
                                               at R15's 73.27 mW
Workload, sustained                78.06 mW    ``make bist-power``, the final          R15, T18
                                               database with placement parasitics
Workload, peak slot (message 6)    101.21 mW   as above                                R15, T18
Memory BIST, group 2               94.00 mW    as above                                R15, T18
=================================  ==========  ======================================  ==========

.. [#r] The top's recorded sign-off run on T18's databases at commit
   bdef0ee, which carries the partition at R15's figure.

The static IR drop in the specification's terms is derived in the document
"Floorplan, power and clocking", section Static IR drop. At 1.25 times the
peak slot the two levels together drop 1.24% on VDD_DEC, 1.03% on VSS and
0.14% on VDD (R15 and T18), against the specification's 2% on each rail.

Power states
------------

============  ========  =========  ============================================
State         VDD       VDD_DEC    ``CTRL`` and ``STATUS``
============  ========  =========  ============================================
run           on        on         ``CORE_RESET`` and ``ISOLATE`` 0
core_off      on        off        ``CORE_RESET`` and ``ISOLATE`` 1, ``STATUS``
                                   bits 3 and 4 set
============  ========  =========  ============================================

The two states are the power state table of the UPF (``run`` and
``core_off``). VDD is on in both.

In the off state the clamps in the strip hold every signal that leaves
``u_core`` at 0. They are AND gates with the synchronized open state of
``ISOLATE``. The link outputs ``hdr_ready``, ``tile_ready``, ``req_valid``,
``req_data``, ``pix_valid``, ``pix_last`` and ``pix_data`` therefore read 0,
and so do ``scan_out[7:0]``, ``mbist_done`` and ``mbist_fail``.

The strip keeps working. The AHB-Lite slave answers every transfer with no
wait state and an OKAY response, and every register keeps its value and can
be written. ``STATUS`` reads core in reset and clamps on, and idle 0.
``MV_LATENCY`` reads 0. A field-done interrupt that was pending stays
pending, and ``irq`` keeps its level. ``ahb_hrdata``, ``irq`` and
``scan_out[9:8]`` come from strip registers and are not clamped.

``test_mode`` and ``mbist_en`` force the clamps open, so both must be held
low while VDD_DEC is off.

Power sequence
--------------

``CTRL`` and ``STATUS`` govern the sequence. The whole register map is in the
interface specification, section Registers.

=======  ==========  ======  ===========  ============================================
Offset   Register    Access  Reset        Fields used here
=======  ==========  ======  ===========  ============================================
0x004    ``CTRL``    RW      0x00000003   0 ``CORE_RESET``, 1 ``ISOLATE``,
                                          2 ``IRQ_ENABLE``
0x008    ``STATUS``  RO      0x00000018   0 idle, 3 core in reset, 4 clamps on
=======  ==========  ======  ===========  ============================================

``CORE_RESET`` and ``ISOLATE`` reach the core reset and the clamps through
two-stage synchronizers on ``clk``, and ``STATUS`` is read through
synchronizers on ``hclk``, up to four ``hclk`` cycles late. Both clocks must
therefore run, with ``rst_n`` and ``hresetn`` high, for the sequence to take
effect. The values below leave ``IRQ_ENABLE`` at 0, and software sets that
bit as it needs.

Power-up starts from the reset value of ``CTRL`` or from the end of a
power-down:

====  ===============================================  ====================================
Step  Action                                           Then wait for
====  ===============================================  ====================================
1     switch VDD_DEC on                                the supply to settle (the chip's
                                                       own figure)
2     write ``FIELD``, ``REFS`` and ``FILTER``         nothing
3     write ``CTRL`` = 0x1 (``ISOLATE`` cleared,       ``STATUS`` bit 4 = 0 and bit 3 = 1
      ``CORE_RESET`` held)
4     write ``CTRL`` = 0x0                             ``STATUS`` bit 3 = 0
====  ===============================================  ====================================

The core reset is asserted throughout the off state, so the partition's
registers are reset as soon as VDD_DEC returns. Every core output is 0 in
reset, which is also its clamp value, so releasing the clamps first changes
no port. Releasing the core reset before the clamps would let a held header
beat be taken on every edge while ``hdr_ready`` is still clamped (design
review, finding R7). The configuration registers may be written at any time
while the core is held, since they are read only by the core.

Power-down is the reverse:

====  ===============================================  ====================================
Step  Action                                           Then wait for
====  ===============================================  ====================================
1     between fields, after the field-done event of    nothing
      the last field, so that no macroblock is cut
      off
2     write ``CTRL`` = 0x1 (``CORE_RESET`` set)        ``STATUS`` bit 3 = 1
3     write ``CTRL`` = 0x3 (``ISOLATE`` set)           ``STATUS`` bit 4 = 1
4     switch VDD_DEC off                               nothing
====  ===============================================  ====================================

At step 2 the strip first forces the link outputs low for two ``clk``
cycles and then asserts the core reset. The clamps may move only while the
core is held, because the idle and BIST-done levels cross into ``hclk``
through the clamp gates, and a held core keeps them still. Steps 2 and 3
must therefore be two writes.

The testbench and the isolation simulation space the writes by fixed waits
in place of some of the ``STATUS`` reads: 8 ``clk`` cycles between the two
writes of power-down, and between the two writes of power-up 16 in the
bench's bring-up and 40 in its ``power_sequence`` run and in the isolation
simulation. The isolation simulation reads ``STATUS`` bits 4 and 3 as 0 and
1 before it clears ``CORE_RESET``.

Resets
------

Each reset acts alone, as the interface specification, section Resets,
gives. While any reset acts on a link, the block holds that link's ready
and valid outputs low, so no port takes a transfer while the logic behind it
is in reset. The bench checks this in every cycle in which a reset acts.

.. list-table::
   :header-rows: 1
   :widths: 12 24 24 40

   * - Reset
     - Resets
     - Leaves
     - First access after it (bench run)
   * - ``rst_n`` low
     - the decoder pipeline, the strip's ``clk`` logic, the ``clk`` side
       of the crossing and ``MV_LATENCY``. It is the reset of the whole
       decoder clock domain, so the entropy decoder, the fetch unit and the
       sample sink are reset with it, and the strip completes no open message
       after it.
     - every other register. The core stays held and clamped until the
       synchronized bits follow ``CTRL`` again.
     - In ``decoder_reset``, ``rst_n`` falls in mid-traffic, and no header
       beat is taken while it is low. A read of ``FIELD`` in the first ``hclk``
       cycle after it rises returns the value written before. ``CTRL``,
       ``REFS`` and ``FILTER`` are unchanged, ``irq`` stays low and the next
       field matches the model.
   * - ``hresetn`` low
     - every register, to its reset value, the ``hclk`` side of the
       crossing and the ``clk`` side of the ``MV_LATENCY`` handshake
     - the other ``clk`` logic, which then clamps the core and holds it in
       reset, as ``CTRL`` now asks
     - In ``fabric_reset``, ``hresetn`` falls in mid-traffic, and ``irq`` is
       low during it. A write to ``FILTER`` in the first ``hclk`` cycle after
       it rises reads back, and the other registers read their reset values.
       ``ahb_hreadyout`` stays high.
   * - ``CORE_RESET`` = 1
     - the partition, behind the link gate
     - every register, the crossing and the strip's ``clk`` logic, which
       counts the owed transfers
     - In ``soft_reset_tile`` and ``soft_reset_links`` the reset cuts a tile
       reply, a header message, a sample message and a boundary store. The
       partners keep their messages open across it, and the strip drops or
       pads the owed beats before the next field, which matches the model.
       In ``power_sequence`` a header beat held valid from before the release
       is taken exactly once.

``rst_n`` asserts at once and is released through a two-stage synchronizer
in the strip. It is asynchronous to ``clk``, and its assertion is bounded to
one ``clk`` period with no hold check. ``hresetn`` reaches the AHB-Lite
logic without a synchronizer. The fabric releases it on an ``hclk`` edge,
and it is timed for recovery and removal within the 5.0 ns AHB-Lite budget.
In ``test_mode`` every ``clk`` register takes its reset from the ``rst_n``
port directly.

The sign-off's gate-level simulation of T18 ran all eleven bench runs on the
synthesized and the final netlists, each from four initial states, and every
run passed.

Clocks
------

==========  ======  =========  ===========  ===========  ==================  ================
Clock       Port    Frequency  Period       Shift        Setup uncertainty   Hold uncertainty
==========  ======  =========  ===========  ===========  ==================  ================
decoder     clk     140 MHz    7.142 ns     40.0 ns      0.20 ns             0.05 ns
fabric      hclk    100 MHz    10.0 ns      40.0 ns      0.30 ns             0.05 ns
==========  ======  =========  ===========  ===========  ==================  ================

``clk`` and ``hclk`` are asynchronous in mission mode and during memory
BIST, and every crossing between them is inside the block. A crossing passes
a two-stage synchronizer or is a word qualified by a synchronized toggle, and
is bounded to 7.142 ns in every mode. The configuration registers are the
exception. Software changes them only while the core is idle, and they are
bounded to one ``clk`` period. Outside scan test the chip needs no phase
relation between the two clocks. In scan test both clocks run at 40 ns and
must rise together at the block's pins, since every path between them,
into the partition's configuration pins as well, is also timed for hold
there. Every constraint file sets 5% early and late derates on cells and
nets.

``clk`` clocks the strip's 54 ``clk`` registers and the partition's 6,519
registers and 14 SRAMs, and ``hclk`` the strip's 119 registers. The block
builds its own clock trees. To balance the partition's own insertion delay,
the top feeds the partition's clock pin ahead of the strip's ``clk``
registers, by 2.536 ns at the slow corner in T18, against the partition's
mean register insertion of 2.506 ns (``make clock-report``).

Modes
-----

==========  ============================================  ==========================================
Mode        Entered by                                    Case analysis in the constraints
==========  ============================================  ==========================================
func        ``test_mode``, ``scan_en`` and ``mbist_en``   ``test_mode``, ``scan_en``, ``mbist_en``
            low, VDD_DEC on, ``CTRL`` = 0x0 after the     0
            power-up sequence
func_off    as func, after the power-down sequence with   as func, and the synchronized open state
            VDD_DEC off                                   of ``ISOLATE`` 0, so no path leaves
                                                          ``u_core``
shift       ``test_mode`` high, ``scan_en`` high to       none on the test inputs, both clocks at
            shift and low to capture, ``rst_n`` and       40 ns
            ``hresetn`` high, both supplies on
bist        ``mbist_en`` high, ``test_mode`` and          ``mbist_en`` 1, ``test_mode`` and
            ``scan_en`` low, ``rst_n`` high, both         ``scan_en`` 0
            supplies on
==========  ============================================  ==========================================

The mode is selected for timing by ``SIGNOFF_MODE`` in the top's constraints.
``test_mode`` and ``mbist_en`` each force the clamps open and keep
``CORE_RESET`` from the core reset. BIST therefore runs whatever the
registers hold, even with ``hresetn`` low, as in the bench's ``mbist`` run
and in ``make bist-netlist``. The partition is timed in func, shift and
bist, since it is unpowered in func_off.

``test_mode``, ``scan_en`` and ``mbist_en`` are constant by case analysis in
func, func_off and bist, so their changes are timed only in shift, at 40 ns.

Port budgets
------------

Every input is driven by ``sg13g2_buf_2`` and every output drives 20 fF, in
every mode. An input delay is the time the chip takes before the pin, and an
output delay the time it needs after the pin. Each budget is the maximum
delay, the minimum is 0, and both count from the mean clock arrival at the
block's registers rather than from the clock pin.

=============================================  =======  ==================  =========
Ports                                          Clock    func, func_off,     shift
                                                        bist
=============================================  =======  ==================  =========
``hdr_valid``, ``hdr_last``, ``hdr_data`` in,  clk      2.9 ns              10.0 ns
``hdr_ready`` out
``tile_valid``, ``tile_last``, ``tile_data``   clk      3.9 ns              10.0 ns
in, ``tile_ready`` out
``req_ready`` in, ``req_valid``, ``req_data``  clk      3.6 ns              10.0 ns
out
``pix_ready`` in, ``pix_valid``,               clk      2.9 ns              10.0 ns
``pix_last``, ``pix_data`` out
``ahb_*`` and ``hresetn`` in,                  hclk     5.0 ns              10.0 ns
``ahb_hreadyout``, ``ahb_hresp``,
``ahb_hrdata``, ``irq`` out
``test_mode``, ``scan_en``, ``mbist_en``,      clk      1.786 ns (25%)      10.0 ns
``scan_in[8:0]`` in, ``mbist_done``,
``mbist_fail``, ``scan_out[8:0]`` out
``scan_in[9]`` in, ``scan_out[9]`` out         hclk     2.5 ns (25%)        10.0 ns
``rst_n`` in                                   clk      0, bounded to one   10.0 ns
                                                        period, no hold
                                                        check
=============================================  =======  ==================  =========

In shift, ``test_mode`` and ``scan_en`` are also timed against ``hclk``,
since they reach the registers of both clocks. The constraints of every mode
come from one file, ``constraints/vdec.sdc``, which also holds the reasons
for each exception.

Scan
----

Scan replaces every flip-flop with ``sg13g2_sdfrbpq_1`` and stitches ten
chains by location. The chain lengths are those traced on the final
netlists of R15 and T18 by ``make scan-shift``.

=====  =================================  =========  ======  =====
Chain  Ports                              Level      Clock   Flops
=====  =================================  =========  ======  =====
0      ``scan_in[0]``, ``scan_out[0]``    partition  clk     815
1      ``scan_in[1]``, ``scan_out[1]``    partition  clk     815
2      ``scan_in[2]``, ``scan_out[2]``    partition  clk     815
3      ``scan_in[3]``, ``scan_out[3]``    partition  clk     815
4      ``scan_in[4]``, ``scan_out[4]``    partition  clk     815
5      ``scan_in[5]``, ``scan_out[5]``    partition  clk     815
6      ``scan_in[6]``, ``scan_out[6]``    partition  clk     815
7      ``scan_in[7]``, ``scan_out[7]``    partition  clk     814
8      ``scan_in[8]``, ``scan_out[8]``    strip      clk     54
9      ``scan_in[9]``, ``scan_out[9]``    strip      hclk    119
=====  =================================  =========  ======  =====

The chains hold all 6,519 registers of the partition and all 173 of the
strip, and none of them inverts its data. Shift runs with ``test_mode`` and
``scan_en`` high at 40 ns (25 MHz) on both ``clk`` and ``hclk``, so chain 9
shifts on ``hclk``. The longest chain needs 815 shift cycles. ``scan_en``
enables every clock gate, and the SRAMs are not scanned and are held idle
while ``test_mode`` is high, the BIST controller's enables included. The
partition's chains leave through the clamps, which ``test_mode`` holds open.
``test_mode`` must fall only while ``rst_n`` is low, because shift can leave
the BIST controller's registers at any value, and they reach the macros'
BIST ports once ``test_mode`` is low unless the reset has cleared them.

No test patterns have been generated and no fault coverage has been
measured. Capture with ``test_mode`` high is timed at the shift period
only. The constraints time hold between ``clk`` and ``hclk`` in shift, into
the partition's configuration pins and the synchronizers' first stages, and
the flow repairs it, so a capture cycle may pulse both clocks. T18 and T19
were built with these paths left out of hold timing, so on their layouts
``clk`` and ``hclk`` must not capture in the same cycle.

Memory BIST
-----------

``vdec_mbist`` runs March C- through the SRAMs' BIST ports, once with a
solid background and once with a checkerboard, in three groups one after
another, so that at most five macros are active at once.

=====  ===========================
Group  Macros
=====  ===========================
1      TB0, TB1, TB2, TB3, RES
2      UR0, UR1, UR2, UR3, UR4
3      NV0, NV1, UF0, UF1
=====  ===========================

A run starts when ``mbist_en`` rises and the core is out of reset, which
``mbist_en`` itself brings about, since it keeps ``CORE_RESET`` from the
core reset. A run also starts when the core leaves reset while ``mbist_en``
is high. The link partners offer no transfer while ``mbist_en`` is high, and
the block's ready outputs are free then. The run ends with ``mbist_done`` high, and with ``mbist_fail``
high if any read differed. Both outputs are on ``clk``. ``mbist_fail`` rises
at the first read that differs and stays high until the next run starts, and
``mbist_done`` stays high while ``mbist_en`` is high. Dropping ``mbist_en``
ends the run and clears ``mbist_done``. Software can read the result in
``STATUS`` bits 1 (BIST done) and 2 (BIST fail) if ``hresetn`` is high,
before ``mbist_en`` falls.

On the final netlists of R15 and T18, ``make bist-netlist`` saw ``mbist_done``
15,378 ``clk`` cycles after ``mbist_en`` (110 us at 140 MHz) with every
macro written and read 2,560 times. The bench's ``mbist`` run also stops
runs in each group and starts two whole runs with no reset between them.

Netlist simulations at hand-off
-------------------------------

The project's own checks ran on the final netlists of R15 and T18 in the
``make signoff`` of commit d42770b (record "One make signoff of one commit
(R15, T18)").

=========================  ======  ===================================================================
Simulation                 Result  Figures
=========================  ======  ===================================================================
Four-state isolation       pass    608 checks, 0 errors, 5,036 cycles. With VDD_DEC off every one of
(``make isolation``)               the 6,519 partition registers is unknown, every clamped port reads
                                   0, and 0 of the 173 strip registers change in 100 cycles. 278
                                   cycles are checked off, then clamped, then held. After power-up
                                   the next field matches the model (96 sample beats, 5 tile reads,
                                   8 vector stores, 64 boundary beats, 1 co-located read).
Memory BIST                pass    14 macros in their three groups, 2,560 writes and 2,560 reads each,
(``make bist-netlist``)            at most 5 macros enabled at once, 0 errors.
Scan shift                 pass    ten chains, random data through each, 1,015 shift cycles.
(``make scan-shift``)
=========================  ======  ===================================================================

The isolation simulation models the supply by forcing every storage cell,
memory output and output pin of ``u_core`` unknown while VDD_DEC is off, and
every storage cell and memory word unknown again when it returns. It is not
driven by the UPF. It returns the supply with ``rst_n`` low as well as
``CORE_RESET`` set, so it does not show the partition reset by
``CORE_RESET`` alone.

Views
-----

``make handoff`` writes the views of the block into ``build/handoff`` with a
manifest. ``make handoff-check`` checks the supplies of the LEF and Liberty
views, the pins across the views and the netlist, and the merged layout.
The views come from the databases of record, T18 with the partition R15.
The manifest of the views of record (``make handoff`` on R15 and T18, commit
d42770b, tree clean) gives these sizes; ``make handoff-check`` passed on
them.

=============================================  ===================================
Files                                          Size
=============================================  ===================================
``vdec.gds``                                   87.0 MB
``vdec.lef``                                   0.08 MB
``vdec_slow.lib``, ``vdec_typ.lib``,           0.41 MB each
``vdec_fast.lib``
``vdec.v``, ``vdec_pwr.v``                     3.2 MB, 5.4 MB
``vdec_core.v``, ``vdec_core_pwr.v``           18.6 MB, 28.0 MB
``vdec.upf``, ``vdec_core.upf``                1.9 kB, 0.8 kB
``vdec_slow.spef``, ``_typ``, ``_fast``        3.65 MB each
``vdec_core_slow.spef``, ``_typ``, ``_fast``   61.6 MB each
``vdec_func.sdc``, ``_func_off``, ``_shift``,  0.21 MB each
``_bist``; ``vdec_core_func.sdc``,
``_shift``, ``_bist``
=============================================  ===================================


.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - View
     - Contents
     - Rests on
   * - GDS
     - the whole block, with the partition's layout and the kit's SRAM
       layouts merged in by the flow
     - T18's DRC (862 rules of the kit's main and extra decks, latch-up
       included, 0 markers) and LVS (90,982 instances, 2,429 nets and 498
       ports compared). R15's DRC (590 rules of the main decks,
       the extra rules left out over 10,000 cells) and LVS. The kit's NWell
       rules on R15's full layout (``make wells-check``). The decks read the
       SRAMs as black boxes, and the top's DRC takes the partition as clean
       from its own run.
   * - LEF
     - the abstract of the top: the outline, the signal pins on their edges
       and layers, and VDD, VDD_DEC and VSS each as a square at every tap, as
       wide as the strap under it. The straps are otherwise obstruction, so
       the chip connects at the taps that the IR drop analysis fed.
     - T18's database and the taps of the top's sign-off configuration
   * - Liberty
     - timing models of ``vdec`` at slow (1.08 V, 125 C), typical (1.2 V,
       25 C) and fast (1.32 V, -40 C), one corner a session, with
       ``pg_pin`` groups for VDD, VDD_DEC and VSS and the related supplies of
       every pin
     - T18 with its own parasitics and the partition as R15's abstract
       views, in the func mode of the constraints
   * - Netlists
     - ``vdec`` and ``vdec_core``, plain and with supply connections
     - the final databases of T18 and R15. The netlist simulations ran on the
       plain ones.
   * - UPF
     - the power intent of both domains and the power state table with the
       off state
     - the UPF of each level in ``constraints/``
   * - SPEF
     - each level at the slow, typical and fast corners
     - one extraction of each routed level with the kit's rules. The slow
       and fast files scale its capacitance by 1.12 and 0.88, as sign-off
       does, and the typical file is the extraction itself.
   * - SDC
     - the constraints of each mode, written flat: ``vdec`` in func,
       func_off, shift and bist, ``vdec_core`` in func, shift and bist
     - the project's constraints read on the routed databases with their
       parasitics at all three corners
   * - Manifest
     - every file with its size, checksum and source, the commit, and
       whether the tree was clean
     - the runs named above

Every port is buffered by an always-on cell, so every signal pin of the
Liberty views relates to VDD and VSS. The UPF records the strip's existing
clamp gates as the isolation strategy (signal ``clamped``, active high,
clamp value 0, in the parent), so implementation must map no isolation cell
to it. Both supplies are 1.2 V, so the UPF asks for no level shifter.

These figures and views rest on estimates or on models of limited scope:

* Power, the IR drop and the BIST power are estimates at the typical corner,
  with glitch power left out. The workload's peak slot and the BIST power
  use placement parasitics. The top's power and drop take the partition as a
  fixed 73.27 mW at its instance, R15's sign-off figure.
* The top's timing and its Liberty views rest on the partition's abstract
  views, which do not carry the partition's own misses. Flat timing of both
  netlists with their SPEFs gives smaller margins, +0.343 ns setup and
  +0.017 ns hold against the top's +0.472 ns and +0.020 ns (section Sign-off
  status).
* The kit's extraction rules are nominal only, so the slow and fast
  parasitics are the nominal capacitance times 1.12 and 0.88.
* The Liberty views hold the timing of the func mode only. Shift and BIST
  are timed in the SDC of their modes.
* The UPF was read by OpenROAD on both databases (``make upf-check``), whose
  reader accepted 1 command of the partition's file and 4 of the top's and
  left 8 and 28 commands unchecked. No power-aware simulation or
  verification tool has read it.

Not measured
------------

* Dynamic IR drop, and the in-rush current when VDD_DEC returns.
* Power at the slow and fast corners, and leakage in the off state at a hot
  corner.
* The strip's own peak power. Its drop on VDD is scaled like the partition's.
* Power-up with ``rst_n`` high throughout (see the isolation simulation).
* Scan capture at speed, test patterns and fault coverage.
* The kit's density rules, at either level (the sign-off's DRC leaves them
  out), and the kit's extra DRC rules on the partition's layout, which the
  command leaves out over 10,000 cells; the top's DRC ran them on the strip
  and took the partition as clean from its own run.

Sign-off of release 1.0.1
-------------------------

``make signoff`` of a clean clone of commit d42770b built R15 and T18 and
ran the sign-off of each level, and the release runs (``signoff run
--release``) of commit 1b2166b judged the same databases with the top
carrying the partition at R15's power:

=========  ===================  ===========  ==========  ===========  ==============
Level      Verdict              Setup        Hold        Power        Run
=========  ===================  ===========  ==========  ===========  ==============
partition  SIGNOFF PASS, 29     +0.185 ns    +0.034 ns   73.27 mW     R15, release
           checks passed                                              run, ``-j 4``
top        SIGNOFF PASS, 31     +0.472 ns    +0.020 ns   76.14 mW     T18, release
           checks passed                                              run, ``-j 1``
=========  ===================  ===========  ==========  ===========  ==============

The top's worst hold is at ``hdr_data[9]`` into the partition's pin at the
fast corner, in every mode. Flat timing of both netlists with their own
parasitics gives +0.343 ns setup and +0.017 ns hold (``make flat-timing``,
R15 and T18). The points that no check measures are listed under Not
measured above, and the figures that rest on estimates under Views.

Release 1.1 (ECO 1, doc/eco1.rst) was not signed off. Its stage, patches and
planted faults stay in ``eco/`` outside the build and run at commit 041d430.
Release 1.2 uses the standard's threshold of 4 quarter samples in both
components.
