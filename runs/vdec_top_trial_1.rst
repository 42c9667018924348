Top on the partition's views, and flat timing
=============================================

The top was built through detailed routing on views of the partition
written from its database after the clock tree (``make core-abstract
ABSTRACT_SOURCE=4_cts``, one corner a session), to find the top's problems
before the routed partition exists. The RTL is that of commit 0cd1224, the
top's flow that of commit 0e88523, four threads. The GDS merge was not run,
since the partition's GDS did not exist yet.

The top routed with no overflow and no marker of the router::

    [INFO GRT-0018] Total wirelength: 310269 um
    Total number of vias = 13677.
    5_route_drc.rpt: empty

Clock lead of the partition
---------------------------

The view's clock pin carries the partition's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the tree
builder balanced the strip's ``clk`` registers against it with 29 delay
buffers ahead of their tree. The flat timing of both levels
(``make flat-timing``, partition after its clock tree, top routed,
placement estimates of parasitics for both) gives these arrivals::

    slow  arrival clk  strip    47 registers  mean 3.526 ns
          arrival clk  core   6494 registers  mean 2.738 ns
    fast  arrival clk  strip    47 registers  mean 1.562 ns
          arrival clk  core   6494 registers  mean 1.395 ns

The partition's registers lead the strip's by 0.79 ns at the slow corner
and 0.17 ns at the fast one, so the balance is not yet the plan's single
mean arrival.

Timing
------

====================  ==========  ==========  ============================================
Mode, corner          Setup (ns)  Hold (ns)   Worst path
====================  ==========  ==========  ============================================
func, slow            -1.733      -0.750      ``u_linkctl/link_open`` to ``u_core/u_ofmt/idle``
func, fast            +1.098      -0.207
func_off, slow        -0.403      -0.750
shift, slow           +6.028      -1.795      scan paths
shift, fast           +6.691      -0.875
bist, slow            -1.733      -0.750
====================  ==========  ==========  ============================================

The top alone, with its own view of the partition, has a worst setup slack
of -1.870 ns (``tile_valid`` to ``u_linkctl/link_open``, 571 endpoints in
the flow's mode). Two causes stand out, both in the strip's RTL:

* ``vdec_linkctl`` counts the tile replies and the open messages at the
  ports and decides the next state from the counts in the same cycle, so
  ``tile_valid``, which arrives 3.9 ns into the cycle, passes an
  incrementer, a comparison and the state logic (17 cells) before
  ``link_open`` and the drop and pad registers.
* ``link_open`` is one register that gates the core's link inputs and the
  outputs at both ends of the 2.7 mm strip (``link_pass`` in
  ``vdec_clamp``), which costs up to 1.7 ns of wire and buffers into the
  partition.

Neither is fixed yet. The next step is to form the drain decision from
flags of the registered counts (zero, one, full), so that the port signals
only select among them, and to give each end of the strip its own copy of
the link state, then to build the top again on the routed partition's
views.

Top on the routed partition's views
-----------------------------------

Once the partition was routed (run R1), its views were written from
``6_final.odb`` one corner a session and the top was built to GDS on them
(``make core-abstract top-finish``, four threads, flow of commit b85b53f):
0 router markers, 265 mm of wire, 13,836 vias. Its sign-off run, in groups:

* placement, macros, grid, antenna, routing: pass.
* power, ir: pass, 3.3 mW and 0.10% on the strip's own cells; the partition's
  current is not in this figure (its macro power counts 0).
* size, equiv, rtl: pass.
* gatesim: pass, 22 of 22, the bench on the synthesized and final netlists.
* parasitics, corners, electrical, clocks, sdc, constrained, exceptions: pass.
* slack: fail, setup -1.78 ns (func, slow, ``tile_data[123]`` into ``u_core``;
  115 of 588 endpoints), output setup -0.45 ns (``link_open`` to
  ``req_data``), hold -0.19 ns (status crossing into ``u_cdc``), output hold
  -0.10 ns (``pix_data``).
* structure: fail, ``ahb_hreadyout`` and ``ahb_hresp`` are constant, and 12
  AHB-Lite inputs (``ahb_hsize``, ``ahb_htrans[0]``, upper ``ahb_hwdata``
  bits) are unread, as the register map intends; they are not yet listed under
  ``[[allow]]``.
* crossings: fail, no ``[[crossing]]`` entries yet for the top's 63 to 70
  crossings a mode (reset synchronizers, the clamp and status synchronizers of
  ``vdec_cdc``).

DRC and LVS of the top, and ``bench``, ``coverage`` and ``mutants`` at the
top, were not run on this build; bench and mutants run on the top's
configuration in CI.

``make flat-timing`` on the final netlists and SPEFs of both levels (T3)::

    flat-timing: func slow: setup -4.114 ns (tns -364.815), hold -1.515 ns (tns -39.002)
    flat-timing: func fast: setup 1.313 ns (tns 0.000), hold -0.627 ns (tns -82.375)
    flat-timing: shift slow: setup 6.022 ns (tns 0.000), hold -2.789 ns (tns -362.260)
    flat-timing: FAIL: worst setup -4.114 ns (func slow), worst hold -2.789 ns (shift slow)
      arrival clk  strip    47 registers  min   4.334  mean   4.339  max   4.346 ns
      arrival clk  core   6494 registers  min   2.381  mean   2.794  max   3.634 ns

The worst setup paths lie inside the partition (its routed slews, run R1).
Across the boundary the worst are ``link_open`` into the parser (-1.35 ns),
tile and header data into the partition (-1.01 and -0.81 ns) and requests
out of it (-0.67 ns); the worst holds are the status outputs into the
strip's crossing (-0.85 ns). The partition's registers now lead the strip's
by 1.55 ns at the slow corner: ``make clock-report`` gives the partition's
own mean insertion delay as 3.00 ns and the lead of its clock pin as
3.83 ns, so the top's tree over-compensates by about 0.8 ns.

