Netlist simulations on the clock-tree netlists
==============================================

Both levels' netlists after the clock tree, of the RTL of commit 0cd1224,
were written with ``make netlists NETLIST_STAGE=4_cts`` (the partition from
the run of runs/vdec_core_route_1.rst, the top from a trial run of the top
on views of that partition after its clock tree) and simulated in Icarus
Verilog 13 with the kit's cell and SRAM models. The cell models are copied
into the build folder with 0.1 ns from clock to output on every flop, since
with zero delay Icarus loses bits behind a clock tree.

Scan shift
----------

``make scan-shift NETLIST_STAGE=4_cts`` holds ``test_mode`` and ``scan_en``
at 1 and shifts random data into all ten chains at once for 1,016 cycles of
the 25 MHz shift clock on ``clk`` and ``hclk``. Every ``scan_out`` bit
stream equals its ``scan_in`` stream delayed by the chain length, with no
unknown bit once the chain is flushed::

    chain 3: 816 flops, 200 bits checked, pass
    chain 8: 47 flops, 969 bits checked, pass
    chain 9: 119 flops, 897 bits checked, pass
    scan-shift: PASS
    scan-shift: build 10 s, simulation 145 s

The strip's isolation and software-reset flops hold random shifted data
throughout, so this is the case of findings R9 and R18. In a trial on the
placed netlists, the partition's reset taken from the strip's
``core_released`` flop instead of the ``rst_n`` port made chains 0 to 7
fail, which shows that the simulation sees the hazard. ``make
scan-shift-cases`` swaps the inputs of chains 2 and 6 and opens chain 5,
and passes only when exactly those chains fail.

Isolation
---------

``make isolation NETLIST_STAGE=4_cts`` runs traffic, powers the partition
down in the specified order over AHB-Lite, forces every partition flop,
latch, SRAM output and output pin to X for 100 cycles, and then powers up
with ``rst_n`` low and a header beat held valid::

    isolation: partition off at cycle 2175, 6494 of 6494 partition flops unknown, 166 strip flops recorded
    isolation: 100 cycles off: 0 of 166 strip flops changed
    isolation: header beat 0 offered from cycle 2174 was taken at cycle 2462
    isolation: field after matches the model: 96 sample beats, 5 tile reads, 8 vector stores, 64 boundary beats, 1 co-located reads, done at cycle 5024
    isolation: 608 checks, 0 errors, 5036 cycles
    isolation: PASS

While the partition is off, clamped or held, every clamped output is 0 on
every cycle, ``ahb_hreadyout`` is 1 and the strip's flops keep their
values. ``scan_out[7:0]`` is not compared after power-up: in ``func`` the
chains end on datapath flops that load words of memories not yet written,
so those bits can be unknown. ``make isolation-cases`` replaces one clamp
gate by a buffer and passes only when the simulation names the output.

Not run yet: both simulations on the final (routed) netlists.

Final netlists
--------------

The same simulations, and the BIST simulation, were run on the final
netlists of both levels: the partition of run R1 and the top built on its
views (run T3), written with ``make netlists NETLIST_STAGE=6_final``::

    scan-shift: PASS
    scan-shift: build 27 s, simulation 95 s
    isolation: 608 checks, 0 errors, 5036 cycles
    isolation: PASS
    bist-netlist: mbist_done at 110043.936 ns, 15378 cycles after mbist_en
    bist-netlist: at most 5 macros enabled and 5 accessed at once (limit 5), 0 cycles above
    bist-netlist: 0 errors, done at cycle 15408
    bist-netlist: PASS

``make bist-netlist`` runs BIST from the test pins after ``rst_n`` alone and
sees each of the 14 macros take 2,560 BIST writes and 2,560 reads in its
group (TB0 to TB3 and RES, then UR0 to UR4, then NV0, NV1, UF0 and UF1),
with no access in the cycle before or after its ``A_BIST_EN`` changes. The
final netlists have no timing in these simulations (0.1 ns from clock to
output on every flop), so they check function only.
