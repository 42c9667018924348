vdec placement, first strip
===========================

The top was taken through synthesis, floorplan and placement with the strip's
RTL as it stood at 05:47 UTC and with ``u_core`` as a macro: its LEF and its
slow, typical and fast Liberty were written from the placed partition of the
same RTL (``core-abstract`` with ``ABSTRACT_SOURCE=3_place``). The run checks
that the top's flow, floorplan, grid and constraints hold together; its timing
into ``u_core`` is not meaningful yet.

Floorplan
---------

The die is 2,652.48 by 1,323.00 um and the core 2,612.16 by 1,285.20 um, whose
lower edge sits on the row grid at 18.90 um because ``place_macro`` snaps a
macro to it. ``u_core`` fills the core from its south-west corner up to
1,164.24 um. The strip is the top 34 rows (128.52 um, 10% of the core height)
from 1,175.58 um, which leaves a gap of 11.34 um. The links' pins are on the
west and east edges within the strip, on Metal3 and Metal5, and the rest on the
north edge.

.. image:: img/vdec_place.png

The top metals carry all three supplies over the whole core, VDD_DEC, VSS and
VDD in turn at a pitch of 60.48 um, and drop onto the partition's Metal5 pins
and the strip's Metal5 straps of their own net. With the floorplan's grid,
``check_power_grid -floorplanning`` found every shape of VDD, VDD_DEC and VSS
connected::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VDD_DEC are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Result
------

===================================  ==============================
Figure                               Value
===================================  ==============================
strip cells, buffers and ties aside  913 (747 logic, 166 scan flops)
buffers and inverters, ties          906, 7
strip cell area                      23,279 um2
scan chains                          8 (47 flops, clk), 9 (119 flops, hclk)
WNS of the strip's own paths         -3.945 ns (``func``, slow)
sign-off ``--early``                 lock, constrained, exceptions, sdc pass
===================================  ==============================

Lines from the run::

    [INFO FLW-0712] scan twins for 166 flops
    [INFO FLW-0723] scan chain 8: 47 flops
    [INFO FLW-0723] scan chain 9: 119 flops
    PASS  sdc          43 of 43 items passed, 9 s

The sign-off run read the constraints in the modes ``func``, ``func_off``,
``shift`` and ``bist``, with the clamp case analysis of ``func_off`` found on
the driver of ``clamp_open``. It needs two entries that the locked limits do not
have: an input budget for ``hresetn`` (5 ns, as the constraints give it) and a
typical view of ``u_core``, without which it asks for 10% derates on the macro.

The strip's worst path runs from ``u_linkctl/link_open`` through the buffer
tree of the clamp enable into ``u_linkctl/tile_drop`` (-3.945 ns) and to
``req_data[32]`` (-2.388 ns). The clocked paths into ``u_core`` miss by 20 ns
and more, because the partition's views were written before its clock tree:
they put 21.3 ns of clock tree delay inside the macro. The ``cfg_*`` pins,
under their bound of one clk period, meet it with 2.8 ns to spare.

Unchecked
---------

The supply pins of the top are its top-metal straps; the six VDD_DEC feed points
at the south edge are not modelled. Nothing after placement was run, and the
views of the partition must come from its routed database (or at least from
after its clock tree) before the top's timing means anything.
