Own checks on the final netlists (E5 and T10)
=============================================

The project's own checks were run on the partition of record E5
(runs/vdec_core_eco_2.rst) and the top T10 built on its views
(runs/vdec_top_3.rst), with ``REPORT_STAGE=6_final``, from one tree at
commit d54c995. Each check also has a ``-cases`` target that feeds it a bad
input; those were not run again here.

================  ======  ========================================================
Check             Result  Figures
================  ======  ========================================================
scan-shift        pass    ten chains of 812, 812, 812, 811, 819, 805, 812, 811
                          (partition), 54 (``clk``) and 119 (``hclk``) flops,
                          207 bits through each; 101 s
isolation         pass    278 cycles off, clamped and held; after power-up the
                          next field matches the model (96 sample beats, 5 tile
                          reads, 8 vector stores, 64 boundary beats); 608 checks,
                          0 errors; 195 s
bist-netlist      pass    all 14 macros in their three groups, at most 5 enabled
                          at once, 0 errors; 394 s
flat-timing       fail    see below; 225 s
clock-report      pass    fanout at most 8 on 1,782 clock nets; figures below
upf-check         pass    both UPF files accepted by OpenROAD (5 commands read, 36
                          left unchecked by its reader)
================  ======  ========================================================

Flat timing, both netlists with their SPEFs, worst slack in ns:

========  ==========  ==========  ==========  ==========
Mode      Setup slow  Hold slow   Setup fast  Hold fast
========  ==========  ==========  ==========  ==========
func      -0.735      -0.586      +1.716      -0.229
func_off  +0.071      -0.586      +1.725      -0.229
shift     +6.065      -1.555      +6.708      -0.914
bist      -0.575      -0.586      +1.725      -0.229
========  ==========  ==========  ==========  ==========

T3 on R1 read -4.114 ns setup and -2.789 ns hold (runs/vdec_top_trial_1.rst).
Across the boundary the worst setup is ``req_data`` out of the partition
(-0.142 ns) and the worst hold the status outputs ``sts_field_toggle`` and
``sts_pix_beats`` into the strip (-0.269 ns, slow). The flat run puts the
partition's registers 1.18 ns ahead of the strip's ``clk`` registers on
average at the slow corner, while ``make clock-report``, which adds the
partition's own insertion delay (2.853 ns) to the arrival at ``u_core/clk``
(0.504 ns), puts them 0.47 ns ahead. The two scripts measure the partition's
arrival differently, and the difference has not been traced.

Clock report, slow corner, late edge (ns):

==========  =====  =========  =====  =====  =====  =====
Level       Clock  Registers  Min    Mean   Max    Skew
==========  =====  =========  =====  =====  =====  =====
vdec_core   clk    6,494      2.246  2.853  3.361  1.115
vdec        clk    54         3.820  3.823  3.826  0.007
vdec        hclk   119        0.664  0.670  0.676  0.012
==========  =====  =========  =====  =====  =====  =====

The SRAM clocks lead the mean of their capture registers by -0.23 to
+1.02 ns (UF1); five of 14 are within 0.1 ns of the planned 0.5 ns, five lead
by less, four lag (UR1, RES, NV1, TB1 by 0.02 to 0.23 ns). The ECO rounds do
not touch the tree, so these equal R3's. Utilization of the top's core is
56.7% (strip cells 30,148 um2, partition cells 900,701 um2, SRAMs
1,194,812 um2).

``make wells-check`` ran the kit's NWell rules on the full partition layout,
with the SRAM contents (see the record of E5 for the result).
