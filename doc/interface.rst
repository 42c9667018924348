Blaine-VDEC interface specification
===================================

The block has four valid/ready links on the decoder clock ``clk``, an
AHB-Lite slave on the fabric clock ``hclk``, and test ports. All outputs
are registered or pass only the clamp and a port buffer after a register.

Ports of ``vdec``
-----------------

==================  =====  =====  ======  ===========================================
Port                Dir    Width  Clock   Function
==================  =====  =====  ======  ===========================================
``clk``             in     1              decoder clock, 140 MHz
``rst_n``           in     1              decoder-domain reset, asynchronous assert
``hclk``            in     1              fabric clock, 100 MHz
``hresetn``         in     1      hclk    fabric reset, released on an ``hclk`` edge
``hdr_valid``       in     1      clk     header link
``hdr_last``        in     1      clk     last beat of a macroblock's message
``hdr_data``        in     64     clk
``hdr_ready``       out    1      clk
``tile_valid``      in     1      clk     tile link
``tile_last``       in     1      clk     last beat of a tile or co-located reply
``tile_data``       in     128    clk
``tile_ready``      out    1      clk
``req_valid``       out    1      clk     request link
``req_data``        out    48     clk
``req_ready``       in     1      clk
``pix_valid``       out    1      clk     sample link
``pix_last``        out    1      clk     last beat of a macroblock's message
``pix_data``        out    128    clk
``pix_ready``       in     1      clk
``ahb_hsel``        in     1      hclk    AHB-Lite slave
``ahb_haddr``       in     12     hclk
``ahb_htrans``      in     2      hclk
``ahb_hwrite``      in     1      hclk
``ahb_hsize``       in     3      hclk
``ahb_hwdata``      in     32     hclk
``ahb_hready``      in     1      hclk
``ahb_hreadyout``   out    1      hclk
``ahb_hresp``       out    1      hclk    always 0 (OKAY)
``ahb_hrdata``      out    32     hclk
``irq``             out    1      hclk    level interrupt
``test_mode``       in     1              scan test mode
``scan_en``         in     1              scan shift enable
``scan_in``         in     10             chains 0 to 7 in ``u_core``, 8 ``clk``
                                          strip, 9 ``hclk`` strip
``scan_out``        out    10
``mbist_en``        in     1      clk     starts memory BIST
``mbist_done``      out    1      clk
``mbist_fail``      out    1      clk
==================  =====  =====  ======  ===========================================

Ports of ``vdec_core``
----------------------

The partition keeps the top's names for the link, test and BIST ports. Its
``rst_n`` is the core reset made by the strip. It also has these:

=======================  =====  =====  ==================================================
Port                     Dir    Width  Function
=======================  =====  =====  ==================================================
``cfg_width``            in     7      ``W``
``cfg_height``           in     6      ``H``
``cfg_parity``           in     1      current field parity ``pc``
``cfg_dist``             in     20     ``DIST[0][0]``, ``DIST[0][1]``, ``DIST[1][0]``,
                                       ``DIST[1][1]``, 5 bits each from bit 0
``cfg_ref_parity``       in     4      ``PAR`` in the same order
``cfg_alpha_offset``     in     5      signed
``cfg_beta_offset``      in     5      signed
``cfg_filter_off``       in     1      all strengths 0
``sts_idle``             out    1      no macroblock in the pipeline, all links quiet;
                                       also 1 in a pause between the macroblocks of a
                                       field, while rows are held for the next row
``sts_field_toggle``     out    1      toggles on the ``clk`` edge that moves the
                                       ``pix_last`` beat of a field's last message
``sts_mv_latency``       out    4      largest vector-loop count since reset
``sts_pix_beats``        out    5      length of the message whose beat is on the
                                       sample link, valid with ``pix_valid``
``scan_in``              in     8
``scan_out``             out    8
=======================  =====  =====  ==================================================

The ``cfg_*`` inputs are static while the core works. Scan ports exist in the
RTL with ``scan_out`` tied to 0 and are connected by scan insertion.

Links
-----

A beat moves on a rising edge of ``clk`` where valid and ready are both high.
Valid, once high, stays high with stable data until the beat moves. Ready may
change at any time. The block's ready outputs do not depend combinationally
on its valid inputs, nor its valid outputs on its ready inputs.

Header link
~~~~~~~~~~~

Each macroblock's message is two header beats, then 96 residual beats unless
the kind is ``P_SKIP`` or ``B_SKIP``. ``hdr_last`` marks its last beat.

Beat 0:

=======  ===============================================
Bits     Field
=======  ===============================================
2:0      kind
8:3      quantiser, 0 to 63
12:9     coded-block bits of luma blocks 0 to 3, ignored
13       list-0 reference index, ignored for ``P_SKIP``
14       list-1 reference index
15       field start
63:16    0
=======  ===============================================

Beat 1: list-0 vector difference x (bits 15:0) and y (31:16), list-1 x
(47:32) and y (63:48), each 16-bit signed, in quarter samples.

Residual beats: four samples, sample ``k`` in bits 16 ``k`` + 11 to 16 ``k``
(12-bit signed, the upper four bits of each field ignored), in the order
luma rows 0 to 15 (four beats a row), Cb rows 0 to 7, Cr rows 0 to 7 (two
beats a row).

Request link
~~~~~~~~~~~~

Every request is one self-contained beat; ``req_data[47:46]`` gives its type.

=======  ====================  ============================================================
Type     Request               Other fields
=======  ====================  ============================================================
0        tile read             45 list, 44 reference index, 43:31 column ``ix`` - 2
                               (13-bit signed), 30:19 row ``iy`` - 2 (12-bit signed), 18:0 zero
1        vector store          45 list, 44:38 ``x``, 37:32 ``y``, 31 valid, 30 reference
                               parity ``PAR[l][i]``, 29:25 distance ``DIST[l][i]``, 24
                               zero, 23:12 vector y, 11:0 vector x; 30:0 zero when
                               not valid
2        boundary store beat   45:42 beat index, 41:39 zero, 38:32 ``x``, 31:0 four samples
3        co-located read       45 zero, 44:38 ``x``, 37:32 ``y``, 31:0 zero
=======  ====================  ============================================================

In a vector store, ``i`` is the reference index that the macroblock uses on
list ``l``, which is 0 for ``P_SKIP``, ``B_DIRECT`` and ``B_SKIP``.

A boundary store is 16 beats, indices 0 to 15: the luma bottom row (0 to 3),
the Cb bottom row (4, 5), the Cr bottom row (6, 7), the luma right column top
to bottom (8 to 11), the Cb right column (12, 13) and the Cr right column
(14, 15), sample 0 of each beat in bits 7:0. The receiver keeps a boundary
store only if its beats arrive with indices 0 to 15 in order, so a store cut
short by a reset is dropped there and the next store starts at index 0.

Requests of one type leave in macroblock order, list 0 before list 1. The
order between types is free. A macroblock's tile reads follow its
co-located read's reply.

Tile link
~~~~~~~~~

A tile read is answered by 60 beats: luma rows 0 to 20 of the tile, two beats
a row (columns 0 to 15, then 16 to 31), then Cb rows 0 to 8 and Cr rows 0 to
8, columns 0 to 15, one beat a row. Sample ``k`` lies in bits 8 ``k`` + 7 to
8 ``k``. The chroma part starts at column (``c0`` + 2) >> 1 and row (``r0`` +
2) >> 1, where (``c0``, ``r0``) is the requested luma corner. The fetch unit
replicates the field's edge samples for positions outside it.

A co-located read is answered by one beat: vector x (11:0), vector y (23:12),
distance (28:24), reference parity (29), valid (30), others 0.

Replies come in the order of the requests, and the last beat of each carries
``tile_last``.

Sample link
~~~~~~~~~~~

One message a macroblock, in raster order, of 20, 24 or 28 beats as the
output windows in the specification give. ``pix_last`` marks the last beat.

Registers
---------

Addresses are byte addresses of 32-bit registers. Every transfer acts as a
word access, whatever ``ahb_hsize``. Unlisted addresses and reserved bits
read 0 and ignore writes. Every transfer completes with no wait state and an
OKAY response.

=======  ==============  ======  ============  ======================================================
Offset   Name            Access  Reset         Fields
=======  ==============  ======  ============  ======================================================
0x000    ``ID``          RO      0x56444543
0x004    ``CTRL``        RW      0x00000003    0 ``CORE_RESET``, 1 ``ISOLATE``, 2 ``IRQ_ENABLE``
0x008    ``STATUS``      RO      0x00000018    0 idle, 1 BIST done, 2 BIST fail, 3 core in reset,
                                               4 clamps on
0x00C    ``IRQ``         RW1C    0             0 field done
0x010    ``FIELD``       RW      0x00000102    6:0 ``W``, 13:8 ``H``, 16 ``pc``
0x014    ``REFS``        RW      0x00008421    19:0 ``DIST`` as ``cfg_dist``, 23:20 ``PAR``
0x018    ``FILTER``      RW      0             4:0 alpha offset, 12:8 beta offset, 16 filter off
0x01C    ``MV_LATENCY``  RO      0             3:0 largest vector-loop count
=======  ==============  ======  ============  ======================================================

``STATUS`` and ``MV_LATENCY`` are read through the crossing and lag the core
by up to four ``hclk`` cycles. ``STATUS`` idle also reads 1 in a pause
between the macroblocks of a field, while rows are held for the next row.

The field-done bit of ``IRQ``, and ``irq`` where ``IRQ_ENABLE`` is set,
follow the ``clk`` edge that moves the ``pix_last`` beat of a field's last
message within two ``clk`` cycles and four ``hclk`` cycles.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A write to ``IRQ`` that clears the field-done bit in the same cycle as a
  new field-done event leaves the bit set.
* A read of a register in the cycle after a write to it returns the new
  value.
* ``FIELD`` and ``REFS`` may be written only between fields. ``FILTER`` may
  also be written in a pause within a field, and applies to the macroblocks
  filtered after the write. A write to any of them while ``STATUS`` idle is 0
  is applied at once, and the outcome for the macroblocks in flight is
  undefined.
* The first header beat of a field may be offered two ``clk`` cycles after
  the ``hclk`` edge that ends the last write of ``FIELD``, ``REFS`` or
  ``FILTER``.

Resets
------

=====================  ==========================================================================
Reset                  Effect
=====================  ==========================================================================
``rst_n`` low          Resets the decoder pipeline, the strip's ``clk`` logic and the decoder
                       side of the crossing, and returns ``MV_LATENCY`` to 0; leaves the other
                       registers unchanged. Asserts at once and is released through a two-stage
                       synchronizer. Clamps stay on while the synchronized isolation bit is in
                       reset. ``rst_n`` is the reset of the whole decoder clock domain, so the
                       entropy decoder, the fetch unit and the sample sink are reset with it, and
                       the strip completes no open message after it.
``hresetn`` low        Returns every register to its reset value, so the core is clamped and held
                       in reset. ``ahb_hreadyout`` is high throughout.
``CORE_RESET`` = 1     Holds the core in reset. The strip first forces the link outputs low for
                       two cycles, then asserts the core reset. A pulse of one ``hclk`` cycle or
                       more resets the core and completes the links as a longer one does.
``ISOLATE`` = 1        Clamps every core output to 0.
=====================  ==========================================================================

While any reset acts on a link, its ready output is low and its valid output
is low. After a core reset ends the strip completes the links' open
messages before new traffic:

* tile link: it accepts and drops beats until the ``tile_last`` beats of every
  read that was outstanding at the reset have arrived;
* header link: if the reset came in mid-message, it accepts and drops beats
  through the next ``hdr_last``;
* sample link: if the reset came in mid-message, it sends beats of zero up to
  the message's length, the last with ``pix_last``;
* request link: nothing, since every request is one beat.

The strip counts these transfers at the ports, after the gate that forces
the link outputs low. ``STATUS`` idle does not count them. A field-done
event that has not reached ``IRQ`` when ``rst_n`` or ``hresetn`` asserts may
be kept or lost. ``test_mode`` and ``mbist_en`` force the clamps open
and keep ``CORE_RESET`` from the core reset. In ``test_mode`` every ``clk``
reset comes from the ``rst_n`` port directly.

Power-up is: supply on, ``ISOLATE`` cleared while ``CORE_RESET`` holds, then
``CORE_RESET`` cleared. Power-down is the reverse.
