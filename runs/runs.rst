Runs
====

One row for each run that decided something. Timing is the slow corner in
mode ``func`` with scan flops, clock gates, 5% derates and the specification's
uncertainty. Overflow is that of a trial global route of the placed
database. Cells are logic cells with buffers and ties aside. Records of the
runs are the files named in the last column.

=====  ========================  =========  ==========  ===========  =========  ========  =====  ===========  ==============================
Run    Level, RTL                Stage      WNS (ns)    TNS (ns)     Hold (ns)  Overflow  DRC    Area (mm2)   Record
=====  ========================  =========  ==========  ===========  =========  ========  =====  ===========  ==============================
P1     vdec_core, 04:56 UTC      place      -8.067      -4,628       not run    3,436     --     1.931        vdec_core_place_1.rst
P2     vdec_core, 05:47 UTC      place      -6.751      -4,506       not run    4,526     --     1.906        vdec_core_place_2.rst
P3     vdec_core, 05:47, wider   place      -7.714      -3,612       not run    329       --     1.907        vdec_core_place_3.rst
T1     vdec, strip 05:47         place      -3.945      --           not run    --        --     0.023        vdec_place_1.rst
L1     both levels, 7fb287a      synth      --          --           --         --        --     1.789        lanes.rst
P4     vdec_core, 8ddc1fb        place      -2.950      -7,185       not run    not run   --     1.902        vdec_core_place_4.rst
P5     vdec_core, 8ddc1fb, wide  place      -2.420      -5,012       not run    0         --     1.958        vdec_core_place_4.rst
P6     vdec_core, f4b6357        place      -0.141      -0.825       not run    107       --     1.966        vdec_core_place_5.rst
=====  ========================  =========  ==========  ===========  =========  ========  =====  ===========  ==============================

Area is cell and macro area of the placed level, or the chip area after
synthesis for L1. T1's strip area excludes ``u_core``. No run has reached
detailed routing, so no DRC count exists yet.
