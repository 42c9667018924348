ECO round E6, the partition's clock pin, and the rebuild
========================================================

E6 is a fourth round of the ECO stage on E5 (runs/vdec_core_eco_2.rst), six
threads, 47 minutes. E5's own folder no longer held E5's repaired database
when E6 started: a later ECO run in the same folder had written its
``6_1_fill.odb`` over it after E5's final report. E6 therefore read a copy of
E5's ``6_final.odb``, the database that E5's GDS and sign-off run came from.
Its figures before the round equal E5's (setup -0.020 ns, hold -0.133 and
-0.164 ns, 36 capacitance misses), which confirms the copy.

Changes to the stage
--------------------

* ``limit_buffers.tcl``: nets over the slew, capacitance or fanout limit at
  the slow corner, drivers within 5% of their Liberty capacitance limit, and
  delay cells that drive more than 100 fF on a path with under 0.1 ns of
  setup slack. Each driver is first sized up within its footprint to a cell
  whose limit is at least 1.2 times the load, and otherwise gets ``buf_4``
  buffers beside it, at most eight loads each.
* ``clock_pin_buffers.tcl``: a register clock pin slower than 0.2 ns at the
  slow corner gets a ``buf_16`` beside the register.
* The stage writes its variant's SDC from the session (``write_sdc``), so
  that the report and the GDS read the constraints that the repair used.

Figures
-------

=====================================  ===============  ===============
Figure                                 E5 (before E6)   E6
=====================================  ===============  ===============
func setup, slow (worst, ns)           -0.020           -0.083
func hold, slow / fast (ns)            -0.133 / -0.164  +0.166 / +0.043
shift hold, slow / fast (ns)           -0.249 / -0.199  -0.168 / -0.171
Slew violations, slow                  7                0
Capacitance violations, slow           36               4
Fanout violations                      0                2
Cells added, resized                   --               123, 15
Nets routed again                      --               100
Router violations, antennas            --               0, 0
=====================================  ===============  ===============

The round's own check failed on setup. The new worst path runs from
``u_mvp/result[3]`` through the hold buffer ``hold10385``, a delay cell that
drives 271 fF to the output ``top_far[1]``. Two of the new buffers
(``limit_buffer_3`` and ``_6``) drive eleven loads each and break the
fanout limit. The cause was not traced before the machine stopped, and
the stage as committed groups at most eight loads a buffer. Hold in ``shift`` stayed at -0.17 ns on
``cfg_ref_parity`` because the flow mode of the constraints had declared
hold from ``cfg_*`` false, so the repair could not see those paths. The
constraints now keep that hold in the flow mode (commit 2cdb6d4).

The partition's clock pin
-------------------------

The views of E6 gave the clock-to-output of the partition 0.63 ns shorter at
the slow corner than E5's views (``clk`` to ``tile_ready`` 4.235 to 3.606 ns,
fast 1.849 to 1.630 ns). The partition's constraints had driven ``clk`` with
a ``buf_2``, while the top drives it from a ``buf_16``. The weak driving cell
added about 0.70 ns to the insertion delay in the views (mean register
arrival at the slow corner 2.980 against 2.280 ns), and the top fed
``u_core/clk`` early by that amount. This explains part of the difference
between flat timing and the clock report that runs/netlist_sims_2.rst left
untraced (a lead of 1.18 against 0.47 ns). The rest of that difference
was the clock report's own error, traced on the rebuilt levels
(runs/vdec_top_4.rst).

Commit 2cdb6d4 drove ``clk`` from a ``buf_16`` in every mode. A clean-clone
rehearsal of ``.ci/run`` on that commit failed the partition's early
sign-off, whose sdc check holds every input to the specification's driving
cell::

    fail driver/func: clk: driven by sg13g2_buf_16, and the specification has sg13g2_buf_2

The sign-off modes now drive ``clk`` from a ``buf_2`` again, and the flow
mode, from which the views are written, leaves it undriven, since
``write_timing_model`` counts the driving cell into every arc. The port
budgets count from a register's clock arrival (``at_mean_arrival``), so the
driver moves no port slack. The early run on the placed partition then
passed sdc (32 of 32), constrained and exceptions.

Stopped runs
------------

E7, a further round on E6 with the stage of commit 2cdb6d4, had sized 18
drivers, added five buffers for the limits and two ``buf_16`` at the clock
pins of ``u_tmgr/u_tb2/dout[51]`` (0.305 ns) and ``u_uf1/compare_due``
(0.291 ns), and was in detailed routing when the machine stopped. T11, the
top on E6's views, was built to GDS in 3.5 minutes, and its sign-off timing
and flat timing were running when the machine stopped. Neither result
exists. The machine was replaced, and every database of E5, E6 and T10 was
lost with it.

Rebuild from a clean checkout
-----------------------------

The partition was then built again from the committed files, as ``make
signoff`` does, in a fresh build folder on the new machine, eight threads.
R4 is ``make core-finish`` on commit 2cdb6d4 (1 h 40 min, 54 min of it in
detailed routing), and E8 one round of ``make core-eco`` on R4 with the
stage and constraints of commit d8b0836 (28 minutes to the written
database, 37 with its reports). The two commits differ only in the clock
pin's driving cell of the flow mode (``buf_16`` in R4, none in E8), which
moves no port budget. ``make core-eco-gds`` and ``make core-abstract``
followed.

R4 came out close to R3 in wire and vias (4.47 m, 367,447 vias; R3 4.46 m,
367,794) with no overflow at global route, setup repaired there to -0.011
ns, and 0 router markers after two antenna rounds. Its sign-off timing is
worse than R3's, and the single ECO round brought it to:

=====================================  ===============  ===============
Figure                                 R4 (before E8)   E8
=====================================  ===============  ===============
func setup, slow (worst / total, ns)   -2.189 / -4.86   -0.654
func hold, slow / fast (ns)            -0.434 / -0.419  -0.065 / -0.119
shift hold, slow / fast (ns)           -0.434 / -0.419  -0.065 / -0.119
Slew violations, slow                  45               3
Capacitance violations, slow           71               6
Fanout violations, slow                6                5
Cells added, resized                   --               960, 179
Nets routed again                      --               1,224
Router violations, antennas            --               0, 0
=====================================  ===============  ===============

The round added 357 SRAM input buffers, moved 85 port buffers to their
pins, sized 70 drivers and added 38 buffers for the limits, put a
``buf_16`` at four slow clock pins (up to 0.640 ns at
``u_interp/ufw_data[30]``), and inserted 386 hold buffers and 22 delay
cells. Its own check passed. The worst setup path after it runs from
``u_mvp/result[2]`` through a ``buf_2`` that the round's design repair added
(``fanout9827``), which drives 0.56 pF at 1.77 ns of slew once routed::

     8    0.560    1.768    1.255    6.519 ^ fanout9827/X (sg13g2_buf_2)
    ...
                                    -0.654   slack (VIOLATED)

Its net had no wire when the repair chose the cell, which is the weakness
that E4 mended in E3. A second round, which would read the extracted wire,
was not run, because the top's sign-off had to start from this round's
views within the pass. The fanout misses are at five drivers, the worst
``u_mvp/wire5907`` with 21 loads.

Second round on E8 (E9)
-----------------------

E9 is a second round of the stage on E8 (variant ``eco_r2``, six threads,
commit 6937f1c), run to see what a round that reads the new nets' extracted
wire gains. Its first start stopped at once on a name clash
(``invalid command name "NULL"``): the SRAM input buffers and the hold
delay cells were named from 0 in each round. Each step now takes the first
free index (commits 6937f1c and e69dcca).

=====================================  ===============  ===============
Figure                                 E8 (before E9)   E9
=====================================  ===============  ===============
func setup, slow (worst, ns)           -0.654           -0.369
func hold, slow / fast (ns)            -0.065 / -0.119  -0.129 / -0.094
Slew, capacitance, fanout (slow)       3, 6, 5          1, 0, 1
Cells added, resized                   --               98, 16
Nets routed again                      --               129
Time (minutes, to the written base)    --               34
=====================================  ===============  ===============

The limits are nearly clean and the ``u_mvp`` path of E8 is mended, but
the round's own check failed on hold at the slow corner (``A_DIN[8]`` of
TB0). The worst setup path is now the tile link into
``u_tmgr/tile_word[124]``, which took a delay cell in each of the three
rounds of the hold step and came out 0.37 ns late once routed::

     3    0.758    0.177    0.208    7.959 v input1514/X (sg13g2_buf_8)
     1    0.004    0.043    1.626    9.585 v eco_hold_010301/X (sg13g2_dlygate4sd2_1)
     1    0.005    0.049    0.341    9.927 v eco_hold_010310/X (sg13g2_dlygate4sd2_1)
     1    0.005    0.049    0.346   10.273 v eco_hold_010318/X (sg13g2_dlygate4sd2_1)

The hold step checks for 0.5 ns of setup room before each delay cell, on
the estimate of a net that has no wire yet, so three rounds can stack three
cells. E9 is not the partition of record: the top and both sign-off runs of
this pass are on E8.
