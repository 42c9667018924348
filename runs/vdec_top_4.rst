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
The top's ``shift`` mode now sets the same hold exception, with that reason.
The partition's own ``shift`` mode still times ``cfg_*`` hold as ordinary
inputs.

=====================================  ===============  ===============
Figure (sign-off, slow)                T10 on E5        T12 on E8
=====================================  ===============  ===============
Setup, func and bist (ns)              -0.093           +0.180
Hold, every mode and corner (ns)       +0.051           +0.061
Electrical, clocks                     pass             pass
=====================================  ===============  ===============
