vdec_core placement on a wider outline
======================================

The second RTL overflowed the global route at 65% utilization. This run placed
the same RTL (05:47 UTC) on the outline that 52% utilization of the top's core
gives with the area that the RTL now has, to see whether the plan's rows and
channels route once the bands have room. Everything else is the flow of
``flow/vdec_core/config.mk``; the outline and the band heights were set on the
command line.

Outline
-------

The placed partition holds 0.712 mm2 of cells and 1.195 mm2 of macros, and the
strip about 0.023 mm2. At 52% that asks for 3.71 mm2 of top core (3.36 mm2
planned), 2,724 by 1,362 um at 2:1. Below the strip (128.52 um) and the gap
(10 um) the partition then has a die of 2,724.00 by 1,220.94 um (323 rows),
with the same margins as before. Bands 1 and 2 were given 230 and 180 um and
came out at 232.76 and 182.02 um on the row grid; band 3 has 197.14 um.

Result
------

==============================  ================  ================
Figure                          Planned outline   Wider outline
==============================  ================  ================
die                             2,612 x 1,145 um  2,724 x 1,221 um
utilization of the core         65.1%             58.5%
WNS, slow, ``func``             -6.751 ns         -7.714 ns
TNS, slow, ``func``             -4,506 ns         -3,612 ns
global route overflow           4,526             329
overflow on Metal4              2,858             138
global route wirelength         5.86 m            5.91 m
global route runtime            13 min 6 s        8 min 0 s
==============================  ================  ================

::

    Design area 1907340 um^2 58% utilization.
    Metal4          469623        117884           25.10%             0 /  1 / 138
    Total          1486319        666897           44.87%             2 /  2 / 329
    core-check: func: clean

.. image:: img/vdec_core_congestion_wide.png

The overflow left is a few edges in band 2, at the mouth of the channel after
the first macro of each row (near x = 900 um) and at the east end of rows 4
and 5 (near x = 1,700 um). The worst path lengthens by 1 ns with the wider
die, while the total negative slack falls by a fifth. The floorplan check
passes everything here but band 2, which the row grid rounded to 2 um above
the 180 um that the check allows.

Unchecked
---------

Only global routing was tried; the outline of the top was not changed, so the
strip and the top's pins were not placed on it.
