Blaine-VDEC specification
=========================

Blaine-VDEC is the inter-prediction and deblocking block of an AVS+ field
decoder. It receives macroblock headers and residuals from the entropy
decoder, predicts the motion vectors, requests reference tiles from the fetch
unit, interpolates and reconstructs each macroblock, deblocks it along field
rows and sends the filtered samples east. It is built in IHP SG13G2 with the
kit's standard cells and 14 single-port SRAM macros, runs at 140 MHz, and its
decoding logic sits on the switched supply VDD_DEC.

This document is the plan of the block and the normative description of its
arithmetic. Ports, registers and link protocols are in the interface
specification (doc/interface.rst). The requirements are those of the
Blaine-VDEC implementation specification.

Levels
------

=========  ==================  ============================================  ================
Level      Module              Contents                                      Supply
=========  ==================  ============================================  ================
Top        ``vdec``            AHB-Lite slave, registers, clock-domain       VDD, VSS
                               crossing, reset synchronizers, link control,
                               clamps, port buffers, the partition
Partition  ``vdec_core``       input parser, vector predictor, tile          VDD_DEC, VSS
           (``u_core``)        manager, interpolator, deblocking filter,
                               output formatter, memory BIST, 14 SRAMs
=========  ==================  ============================================  ================

Every signal that leaves ``u_core`` passes a clamp gate in the strip before
it reaches a port or a register of the top. The clamp value is 0.

Units
-----

=================  =====================  ==========================================  ==============
Unit               Module                 Work                                        Memories
=================  =====================  ==========================================  ==============
Input parser       ``vdec_mbrx``          splits the header link into macroblock      none
                                          headers and residual words
Vector predictor   ``vdec_mvp``           neighbor read, scaling, parity correction,  NV0, NV1
                                          median, vector difference add, direct
                                          vectors, boundary strengths
Tile manager       ``vdec_tmgr``          request link, tile writes into the idle     TB0 to TB3
                                          bank, co-located reads
Interpolator       ``vdec_interp``,       ``LANES`` lanes of six-tap luma and         RES, UF (write)
                   ``vdec_interp_lane``   bilinear chroma, averaging, residual add,
                                          boundary stores
Deblocking filter  ``vdec_dbf``           luma and chroma edge filters                UF (read),
                                                                                      UR0 to UR4
Output formatter   ``vdec_ofmt``          packs 16 samples a beat, east link FIFO     none
Memory BIST        ``vdec_mbist``         March C- through the BIST ports             all 14
=================  =====================  ==========================================  ==============

Picture format
--------------

A field is ``W`` macroblocks wide and ``H`` macroblock rows high, with
2 <= ``W`` <= 120 and 1 <= ``H`` <= 34. A macroblock holds 16x16 luma samples
and one 8x8 block of each chroma component (4:2:0). Samples are 8 bits.
Macroblocks arrive in raster order. The position of a macroblock, (``x``,
``y``) in macroblock units, is counted by the block from the first macroblock
of the field, which carries the field-start flag. A macroblock is the last of
its row when ``x`` = ``W`` - 1 and lies in the last row when ``y`` = ``H`` - 1.

A macroblock with the field-start flag starts a new field at (0, 0), also
after a field that stopped at a row boundary. The rows held for that field
are then dropped, and it raises no field-done event.

Luma samples are addressed (row, column) within the macroblock, 0 to 15.
Chroma samples are addressed 0 to 7. The four luma 8x8 blocks are numbered in
raster order: 0 top left, 1 top right, 2 bottom left, 3 bottom right.

The field parameters (``W``, ``H``, the current field parity ``pc``, the
reference distances and parities, the filter offsets) are registers.
``FIELD`` and ``REFS`` may be written only between fields. ``FILTER`` may
also be written in a pause within a field, and applies to the macroblocks
filtered after the write.

Macroblock kinds
----------------

====  ============  ==================  ===========  ===================
Code  Kind          Lists used          Residuals    Vectors
====  ============  ==================  ===========  ===================
0     ``P_INTER``   0                   yes          predicted + difference
1     ``P_SKIP``    0                   no           predicted
2     ``B_BI``      0 and 1             yes          predicted + difference
3     ``B_DIRECT``  0 and 1             yes          direct
4     ``B_SKIP``    0 and 1             no           direct
5     ``INTRA``     none                yes          none
6, 7  reserved      treated as INTRA
====  ============  ==================  ===========  ===================

The kinds may be mixed freely within a field. An intra macroblock arrives
already reconstructed on the residual link. Its
prediction is 0, so its samples are its residual words clipped to 0 to 255.

Reference fields
----------------

Each list ``l`` (0 forward, 1 backward) has two reference fields, selected by
the macroblock's reference index ``i`` (one bit a list in the header). Their
distances ``DIST[l][i]`` (1 to 31 fields) and parities ``PAR[l][i]`` (0 top,
1 bottom) are registers. A vector is stored in quarter samples of its own
field, with both components saturated to the 12-bit range -2048 to 2047,
written ``sat12``.

Vector prediction
-----------------

For each list ``l`` that a ``P_INTER``, ``P_SKIP`` or ``B_BI`` macroblock
uses, with reference index ``i``, the predictor forms four candidates from the
neighbors: A left (``x`` - 1, ``y``), B top (``x``, ``y`` - 1), C top right
(``x`` + 1, ``y`` - 1) and D top left (``x`` - 1, ``y`` - 1). A neighbor is
available when it lies inside the field. C is replaced by D when C is not
available. A ``P_SKIP`` macroblock uses reference index 0, whatever the
header's index bit.

A candidate is usable when its neighbor is available, is not intra and uses
list ``l``. An unusable candidate is the zero vector. A usable one is the
neighbor's list-``l`` vector ``v``, with distance ``dn`` = ``DIST[l][in]`` and
parity ``pn`` = ``PAR[l][in]`` from the neighbor's own reference index
``in``, scaled to the target distance ``dt`` = ``DIST[l][i]`` and parity
``pt`` = ``PAR[l][i]``:

1. Parity offset. ``off(p)`` = 2 (``p`` - ``pc``). Normalise ``n.x`` =
   ``v.x``, ``n.y`` = ``v.y`` + ``off(pn)``.
2. Scaling, for each component:
   ``s`` = sign(``n``) ((\|``n``\| ``dt`` ``INV[dn]`` + 256) >> 9), where
   ``INV[d]`` = floor(512 / ``d``) and sign(0) is 0.
3. Parity correction. The candidate is (``sat12(s.x)``,
   ``sat12(s.y - off(pt))``).

The prediction is chosen from the candidates A, B and C in this order:

1. For ``P_SKIP``, it is zero when A or B is not available, or when A or B
   uses list 0 with reference index 0 and has the final vector (0, 0). This
   test reads the neighbor's stored vector, before any scaling.
2. When exactly one of A, B and C is usable, it is that neighbor's
   list-``l`` vector ``v`` as stored, without the parity offsets and the
   scaling. For example, a left neighbor alone usable with ``v`` = (16, 8)
   and ``DIST[l][in]`` = 2 predicts (16, 8) for ``DIST[l][i]`` = 1.
3. Otherwise, with ``VAB`` = \|``A.x`` - ``B.x``\| + \|``A.y`` - ``B.y``\|
   and ``VBC`` and ``VCA`` formed alike, and ``m`` the median of the three,
   it is C where ``m`` = ``VAB``, else A where ``m`` = ``VBC``, else B.

For example, A = (16, 0), B = (0, 0) and C = (0, 20) give ``VAB`` = 16,
``VBC`` = 20 and ``VCA`` = 36, so ``m`` = ``VBC`` and the prediction is A.
The final vector is ``sat12`` of the prediction plus the vector difference
from the header (16-bit signed, the sum taken at full width). ``P_SKIP`` adds
no difference.

``B_DIRECT`` and ``B_SKIP`` macroblocks take the co-located vector ``col``,
with its distance ``dc`` and reference parity ``pcol``, from a co-located
read (interface specification, request link). Both lists use reference index
0. If the co-located vector is not valid (the co-located block is intra),
each list is predicted from the neighbors as for a ``B_BI`` macroblock, with
no vector difference. Otherwise ``n`` is normalised from ``col`` with
``off(pcol)`` as for a neighbor, and each component is scaled for list ``l``
with ``dt`` = ``DIST[l][0]``:

   ``s`` = sign(``n``) (((16384 / ``dc``) (1 + \|``n``\| ``dt``) - 1) >> 14),
   with integer division and sign(0) = 0. A co-located distance ``dc`` of
   0 lies outside the range of ``DIST`` and gives ``s`` = 0.

With ``s0`` and ``s1`` the results for lists 0 and 1, the vectors are:

* list 0: (``sat12(s0.x)``, ``sat12(s0.y - off(PAR[0][0]))``)
* list 1: (``sat12(-s1.x)``, ``sat12(-s1.y - off(PAR[1][0]))``)

The vector predictor must produce each final vector within 8 cycles of the
neighbor read that starts it (for ``B_DIRECT`` and ``B_SKIP``, of the
co-located beat's arrival). It keeps the largest such count since its reset
as ``sts_mv_latency``, read as the register ``MV_LATENCY``.

Every macroblock leaves one vector store for each list on the request link,
with the final vector, or not valid for a list that it does not use.

Interpolation
-------------

For list ``l`` with final vector ``mv`` the integer position of the
macroblock's block in the reference field is ``ix`` = 16 ``x`` +
(``mv.x`` >> 2), ``iy`` = 16 ``y`` + (``mv.y`` >> 2), with arithmetic shifts,
and the fractions are ``fx`` = ``mv.x`` & 3, ``fy`` = ``mv.y`` & 3. The tile
requested for the list starts at (``ix`` - 2, ``iy`` - 2). Its luma part
``T[r][c]`` holds the reference sample at column ``ix`` - 2 + ``c``, row
``iy`` - 2 + ``r``, for ``r`` 0 to 20 and ``c`` 0 to 31, of which columns 0
to 20 are used.

Luma is interpolated with the six-tap filters of the AVS+ standard
(GB/T 20090.16), which cover the offsets -2 to +3 from the integer sample:

==========  ========================  ===
Filter      taps (k = 0 to 5)         sum
==========  ========================  ===
``HALF``    0, -1, 5, 5, -1, 0        8
``QL``      -1, -2, 96, 42, -7, 0     128
``QR``      0, -7, 42, 96, -2, -1     128
==========  ========================  ===

The standard writes these filters as four-tap stages: the half-sample
filter -1, 5, 5, -1, and the quarter-sample filter 1, 7, 7, 1 over the half
sample before the integer sample, the integer sample, the half sample after
it and the next integer sample (both integer samples scaled by 8). ``QL``
and ``QR`` are the two stages composed.

``TAP(1)`` is ``QL``, ``TAP(2)`` is ``HALF`` and ``TAP(3)`` is ``QR``. For
the predicted luma sample at row ``i``, column ``j``, the window is
``W[r][k]`` = ``T[i + r][j + k]`` for ``r`` and ``k`` 0 to 5, and ``h[r]``
is the sum over k of ``F[k]`` ``W[r][k]`` with the filter ``F`` that each
case names. Shifts are arithmetic.

* ``fx`` = 0, ``fy`` = 0: ``p`` = ``W[2][2]``.
* ``fx`` != 0, ``fy`` = 0: ``h`` = sum over k of ``TAP(fx)[k]`` ``W[2][k]``,
  and ``p`` = clip(0, 255, (``h`` + 4) >> 3) for ``fx`` = 2 or
  clip(0, 255, (``h`` + 64) >> 7) for ``fx`` = 1 and 3.
* ``fx`` = 0, ``fy`` != 0: the same down column 2, over ``W[r][2]`` with
  ``TAP(fy)``.
* ``fx`` = 2, ``fy`` = 2: ``h[r]`` with ``HALF``, ``v`` = sum over r of
  ``HALF[r]`` ``h[r]``, ``p`` = clip(0, 255, (``v`` + 32) >> 6).
* ``fx`` = 2, ``fy`` = 1 or 3: ``h[r]`` with ``HALF``, ``v`` with
  ``TAP(fy)``, ``p`` = clip(0, 255, (``v`` + 512) >> 10).
* ``fx`` = 1 or 3, ``fy`` = 2: ``h[r]`` with ``TAP(fx)``, ``v`` with
  ``HALF``, ``p`` = clip(0, 255, (``v`` + 512) >> 10).
* ``fx`` and ``fy`` both 1 or 3: ``h[r]`` and ``v`` with ``HALF``, and
  ``p`` = clip(0, 255, (``v`` + 64 ``W[a][b]`` + 64) >> 7), where ``a`` is 3
  for ``fy`` = 3 and 2 otherwise, and ``b`` is 3 for ``fx`` = 3 and 2
  otherwise. ``W[a][b]`` is the integer sample nearest to the position.

Every ``h[r]`` fits 17 bits signed and every ``v`` 20 bits signed. For
example, vector (1, 0) over the samples 0, 0, 0, 255, 255, 255 from two
before to three after the integer sample gives ``h`` = 8,925 and ``p`` = 70.

Chroma uses the same vector in eighth samples of the chroma field:
``cx`` = 8 ``x`` + (``mv.x`` >> 3), ``cy`` = 8 ``y`` + (``mv.y`` >> 3),
``gx`` = ``mv.x`` & 7, ``gy`` = ``mv.y`` & 7. The chroma part of the tile
``C[r][c]`` holds the sample at (``cx`` + ``c``, ``cy`` + ``r``) for ``r`` 0
to 8 and ``c`` 0 to 15, for each component. The predicted sample at row
``i``, column ``j`` is

((8 - ``gx``)(8 - ``gy``) ``C[i][j]`` + ``gx`` (8 - ``gy``) ``C[i][j+1]`` +
(8 - ``gx``) ``gy`` ``C[i+1][j]`` + ``gx`` ``gy`` ``C[i+1][j+1]`` + 32) >> 6.

A macroblock that uses both lists averages them: ``p`` = (``p0`` + ``p1`` +
1) >> 1. The reconstructed sample is clip(0, 255, ``p`` + ``res``), where
``res`` is the residual sample sign-extended from 12 bits, or 0 for the skip
kinds.

Each macroblock leaves one boundary store on the request link: its
reconstructed (unfiltered) bottom row and right column, for the chip's intra
predictor.

Boundary strengths
------------------

The filter works on eight luma edge segments of each macroblock, each 8
samples long, and on the chroma left and top edges.

==========  =======================  ===================
Segment     Edge                     Samples
==========  =======================  ===================
0           left, x = 0              rows 0 to 7
1           left, x = 0              rows 8 to 15
2           inner vertical, x = 8    rows 0 to 7
3           inner vertical, x = 8    rows 8 to 15
4           top, y = 0               columns 0 to 7
5           top, y = 0               columns 8 to 15
6           inner horizontal, y = 8  columns 0 to 7
7           inner horizontal, y = 8  columns 8 to 15
==========  =======================  ===================

The strength of a segment is:

* 0 where the edge is the field's left or top edge, or the filter is
  disabled by register;
* 2 where either macroblock is intra;
* 1 on a macroblock edge where, for some list, one macroblock uses the list
  and the other does not, or both use it with different reference indices,
  or the vectors differ by 4 or more in either component (in quarter samples
  of the field);
* 0 otherwise.

The coded-block bits play no part, so every inner edge of an inter
macroblock has strength 0.

Chroma rows 0 to 3 of the left edge take the strength of segment 0 and rows 4
to 7 that of segment 1. Chroma columns 0 to 3 of the top edge take segment 4,
and columns 4 to 7 segment 5.

The vector predictor computes all strengths in slot 0, while it holds the
left and upper neighbors' vectors, and passes them with the quantisers of the
macroblock, its left and its upper neighbor to the filter through a queue of
two entries.

Deblocking
----------

Each edge line is six samples ``p2 p1 p0 q0 q1 q2`` across the edge, ``p``
on the left or upper side, whose macroblocks have the quantisers ``qp_p``
and ``qp_q``. The edge's quantiser is ``qa`` = (``qp_p`` + ``qp_q`` + 1) >> 1
on a luma edge and ``qa`` = (``QPC[qp_p]`` + ``QPC[qp_q]`` + 1) >> 1 on a
chroma edge, where ``QPC[q]`` = ``q`` for ``q`` up to 42 and, for ``q`` from
43 to 63::

  QPC = 42 43 43 44 44 45 45 46 46 47 47 48 48 48 49 49 49 50 50 50 51

The indices are ``ia`` = clip(0, 63, ``qa`` + ``ALPHA_OFFSET``) and ``ib`` =
clip(0, 63, ``qa`` + ``BETA_OFFSET``). Then ``alpha`` = ``ALPHA[ia]``,
``beta`` = ``BETA[ib]`` and ``c`` = ``CLIP[ia]``::

  ALPHA =  0  0  0  0  0  0  1  1  1  1  1  2  2  2  3  3
           4  4  5  5  6  7  8  9 10 11 12 13 15 16 18 20
          22 24 26 28 30 33 33 35 35 36 37 37 39 39 42 44
          46 48 50 52 53 54 55 56 57 58 59 60 61 62 63 64
  BETA  =  0  0  0  0  0  0  1  1  1  1  1  1  1  2  2  2
           2  2  3  3  3  3  4  4  4  4  5  5  5  5  6  6
           6  7  7  7  8  8  8  9  9 10 10 11 11 12 13 14
          15 16 17 18 19 20 21 22 23 23 24 24 25 25 26 27
  CLIP  =  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0
           1  1  1  1  1  1  1  1  1  1  1  1  1  1  2  2
           2  2  2  2  2  2  3  3  3  3  3  3  3  4  4  4
           5  5  5  6  6  6  7  7  7  7  8  8  8  9  9  9

A line is filtered when its strength is above 0 and \|``p0`` - ``q0``\| <
``alpha``, \|``p1`` - ``p0``\| < ``beta`` and \|``q1`` - ``q0``\| < ``beta``.
With ``ap`` = \|``p2`` - ``p0``\|, ``aq`` = \|``q2`` - ``q0``\| and ``s`` =
``p0`` + ``q0`` + 2, and all inputs taken from the line before it is
filtered:

Luma, strength 2, ``p`` side (``q`` side alike, with ``p`` and ``q`` swapped):

* if ``ap`` < ``beta`` and \|``p0`` - ``q0``\| < (``alpha`` >> 2) + 2:
  ``P0`` = (``p1`` + ``p0`` + ``s``) >> 2 and ``P1`` = (2 ``p1`` + ``s``) >> 2;
* otherwise ``P0`` = (2 ``p1`` + ``s``) >> 2.

Chroma, strength 2: ``P0`` and ``Q0`` as for luma, under the same
conditions.

Strength 1, luma and chroma:

* ``d`` = clip(-``c``, ``c``, (3 (``q0`` - ``p0``) + ``p1`` - ``q1`` + 4) >> 3),
  ``P0`` = clip(0, 255, ``p0`` + ``d``), ``Q0`` = clip(0, 255, ``q0`` - ``d``);
* luma only: if ``ap`` < ``beta``, ``P1`` = clip(0, 255, ``p1`` +
  clip(-``c``, ``c``, (3 (``P0`` - ``p1``) + ``p2`` - ``Q0`` + 4) >> 3)), and
  if ``aq`` < ``beta``, ``Q1`` = clip(0, 255, ``q1`` - clip(-``c``, ``c``,
  (3 (``q1`` - ``Q0``) + ``P0`` - ``q2`` + 4) >> 3)).

Samples not named keep their values. Shifts are arithmetic.

The edges of a macroblock are filtered in this order, each edge on the
results of the one before: luma left, luma inner vertical, luma top, luma
inner horizontal, then for Cb and then Cr the left edge and the top edge.
Macroblocks are filtered in raster order. A left edge therefore changes the
two right-hand columns of the left neighbor after that neighbor's own
horizontal edges, and a top edge changes the two bottom rows of the upper
neighbor after all of that neighbor's edges and its right neighbor's left
edge.

Output windows
--------------

A sample is final once no later edge can change it. The two bottom luma rows
and the two bottom chroma rows of a macroblock become final only when the
macroblock below filters its top edge. They are held in UR and leave with
that macroblock's samples, except in the field's last row. The two
right-hand columns become final when the right neighbor filters its left
edge, so a macroblock's samples leave after that edge, or in the
macroblock's own slot when it is the last of its row.

The samples of macroblock (``x``, ``y``) leave as one message, in this order:

1. luma: the upper neighbor's rows 14 and 15 (if ``y`` > 0), rows 0 to 13,
   then rows 14 and 15 (if ``y`` = ``H`` - 1), one row a beat;
2. Cb: the upper neighbor's rows 6 and 7 (if ``y`` > 0), rows 0 to 5, then
   rows 6 and 7 (if ``y`` = ``H`` - 1), two rows a beat;
3. Cr: as Cb.

A message is therefore 20 beats in the first row, 24 in the rows between, and
28 in the last row (24 when ``H`` = 1). Sample ``k`` of a beat lies in bits
8 ``k`` + 7 to 8 ``k``; in a chroma beat the upper row of the pair is in
samples 0 to 7.

Pipeline and macroblock slot
----------------------------

A macroblock slot is the sustained interval between macroblocks: 480 cycles
at four lanes for bi-predicted macroblocks with every edge filtered. Under
the standard's boundary strengths the inner edges of an inter macroblock are
never filtered, so the peak load is bi-predicted macroblocks whose every
macroblock edge is filtered, among intra macroblocks whose edges are all
filtered. The filter takes the same cycles for every edge whatever its
strength, so the slot does not depend on the strengths. Each
macroblock passes four slots:

====  ==========================================================================
Slot  Work on macroblock n
====  ==========================================================================
0     header and residuals received, vectors and strengths computed, tiles
      requested and written into the idle bank
1     interpolation, averaging and residual add into UF
2     deblocking of the left, top and inner edges; output of a last-of-row
      macroblock
3     the left edge of macroblock n + 1 finishes the right-hand columns, and
      the message leaves
====  ==========================================================================

Memories
--------

Every macro is behind the wrapper ``vdec_sram``, which registers the read
data in the first flip-flop after the macro, ties ``A_DLY`` to 1 and holds
the BIST collar. Read data is available two cycles after the read is issued.

========  ======================================  =================  ===========
Instance  Macro                                   Owner              Content
========  ======================================  =================  ===========
NV0, NV1  RM_IHPSG13_1P_256x64_c2_bm_bist         vector predictor   row above
TB0..TB3  RM_IHPSG13_1P_256x64_c2_bm_bist         tile manager       tiles
UR0..UR4  RM_IHPSG13_1P_256x64_c2_bm_bist         deblocking filter  upper rows
RES       RM_IHPSG13_1P_256x48_c2_bm_bist         interpolator       residuals
UF0, UF1  RM_IHPSG13_1P_256x32_c2_bm_bist         interpolator,      unfiltered
                                                  deblocking filter  macroblocks
========  ======================================  =================  ===========

NV
~~

Word ``x`` of NV0 (list 0) and NV1 (list 1) describes the macroblock in
column ``x`` of the row above, or of the current row once it has been
written. Words 120 to 255 are unused.

=======  ======================================================
Bits     Field
=======  ======================================================
11:0     vector x
23:12    vector y
24       list used
25       reference index
31:26    quantiser (NV0), 0 (NV1)
32       intra (NV0), 0 (NV1)
63:33    0
=======  ======================================================

TB
~~

TB0 and TB1 form bank 0 and TB2 and TB3 bank 1, each a 256-word memory of
128 bits (TB0 and TB2 the low half). Macroblocks alternate between the
banks. The list-0 tile occupies words 0 to 59 and the list-1 tile words 64 to
123, in the order of the tile link: luma rows 0 to 20, two words a row, then
Cb rows 0 to 8 and Cr rows 0 to 8, one word a row. The first word of a luma
row holds columns 0 to 15 and the second columns 8 to 23, which the tile
manager assembles from the upper half of the row's first beat and the lower
half of its second. With three lanes every strip then finds its six-tap
window in one word.

RES
~~~

RES is a ring of 256 words of four 12-bit residual samples, sample 0 in bits
11:0. Each macroblock with residuals takes 96 words: luma rows 0 to 15 (four
words a row), then Cb and Cr rows 0 to 7 (two words a row). The parser's
words reach RES through a four-word buffer in the interpolator that yields
to the interpolator's reads.

UF
~~

Macroblocks alternate between UF0 and UF1 (UF0 for the first macroblock of a
field). A macroblock occupies words 0 to 95 in the same order as in RES, four
8-bit samples a word. Word 96 + ``x`` of each macro holds, in bits 15:0, the
sign of ``p2`` - ``p0`` for the luma columns 0 to 15 of the macroblock in
column ``x`` of the row above (1 for negative). The filter writes these
words, which UR cannot hold, into both UF macros, and finishes the writes of
a macroblock's signs before it reads them again from either macro. Words 216
to 255 are the filter's scratch, for example for the upper neighbor's rows
that leave with a macroblock's message.

UR
~~

UR0 to UR4 form one memory of 1,280 words of 64 bits, word ``w`` in UR
``w`` >> 8 at address ``w`` & 255. The macroblock in column ``x`` owns 10.5
words, from bit 672 ``x`` on. Its 672 bits hold, from the lowest:

===========  ================================================================
Bits         Field
===========  ================================================================
255:0        luma row 15 (``p0``), then luma row 14 (``p1``), 8 bits a sample
511:256      Cb row 7, Cr row 7, Cb row 6, Cr row 6, 8 bits a sample
591:512      \|``p2`` - ``p0``\| of luma columns 0 to 15, 5 bits each,
             saturated at 31
671:592      \|``p2`` - ``p0``\| of Cb columns 0 to 7, then Cr, 5 bits each,
             saturated at 31
===========  ================================================================

The rows stored are final: the rows of the macroblock in column ``x`` are
written once its right neighbor has filtered its left edge, or in its own
slot when it is the last of its row. Because ``beta`` never exceeds 27, the
saturated difference gives the same comparisons as the full one, and with
the sign in UF the filter recovers ``p2`` exactly wherever a rule uses it.
A row of 120 macroblocks takes 80,640 bits of the 81,920.

Memory BIST
-----------

``vdec_mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1
w0; up r0) through the BIST ports, once with a solid background and once with
a checkerboard, in three groups run one after another:

=====  ===========================
Group  Macros
=====  ===========================
1      TB0, TB1, TB2, TB3, RES
2      UR0, UR1, UR2, UR3, UR4
3      NV0, NV1, UF0, UF1
=====  ===========================

The run starts when ``mbist_en`` rises while the core is out of reset, or
when the core leaves reset while ``mbist_en`` is high, and ends with ``mbist_done`` high and ``mbist_fail`` high if any read differed.
Every macro is kept idle for one cycle before and after its ``A_BIST_EN``
changes.

Clocks and modes
----------------

=============  ======  ===========  ===================  =================
Clock          Port    Period       Setup uncertainty    Hold uncertainty
=============  ======  ===========  ===================  =================
decoder        clk     7.142 ns     0.20 ns              0.05 ns
fabric         hclk    10.0 ns      0.30 ns              0.05 ns
scan shift     both    40.0 ns      as above             0.05 ns
=============  ======  ===========  ===================  =================

``clk`` and ``hclk`` are asynchronous. Every constraint file sets 5% early
and late derates on cells and nets. The SRAMs have views at all three
corners.

==========  ===================================  ====================================
Mode        Name                                 Case analysis
==========  ===================================  ====================================
func        functional, domain on                ``test_mode``, ``scan_en``,
                                                 ``mbist_en`` at 0
func_off    functional, domain off (top only)    as func, and the clamp enable at 1
shift       scan shift                           none on test inputs
bist        memory BIST                          ``mbist_en`` 1, ``test_mode`` and
                                                 ``scan_en`` 0
==========  ===================================  ====================================

The partition has the modes func, shift and bist, since it is unpowered in
func_off. The port budgets are 2.9 ns for the header and sample links, 3.9 ns
for the tile link, 3.6 ns for the request link (ready signals included), 5.0
ns for AHB-Lite on ``hclk``, and 25% of the period for the test ports. Every
input is driven by ``sg13g2_buf_2`` and every output drives 20 fF.

Resets and power sequence
-------------------------

The interface specification gives what each reset does alone. In short,
``rst_n`` resets the decoder pipeline and the strip's ``clk`` logic and keeps
the registers other than ``MV_LATENCY``, ``hresetn`` returns the registers to
their reset values, which clamp and reset the core, and ``CORE_RESET`` resets
the core alone behind a link gate. The synchronized isolation and software-reset bits
store the open and run states, so their reset state is clamped and held.

Power-up is: VDD_DEC on, ``ISOLATE`` cleared while ``CORE_RESET`` holds the
core, then ``CORE_RESET`` cleared. Power-down is the reverse: ``CORE_RESET``
set, ``ISOLATE`` set, then VDD_DEC off. Every core output is 0 in reset,
which is also its clamp value, so releasing the clamps first changes no port.
