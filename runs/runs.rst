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
C1     vdec_core, f4b6357        grt        -1.764      -44.9        +0.030     stopped   --     2.051        vdec_core_route_1.rst
G1     vdec_core, f4b6357        grt        -0.016      -0.022       +0.030     1,053     --     2.045        vdec_core_route_1.rst
G2     vdec_core, f4b6357        grt        -0.016      -0.022       +0.030     0         --     2.045        vdec_core_route_1.rst
P7     vdec_core, aligned rows   place      -0.501      -3.149       not run    not run   --     --           vdec_core_route_1.rst
R1     vdec_core, ace9b30        route      -5.170      -493.6       -0.742     0         0      2.065        vdec_core_route_1.rst
T2     vdec, 0cd1224             route      -1.870      -86.2        not run    0         0      --           vdec_top_trial_1.rst
T3     vdec, 0cd1224             route      -1.779      -57.5        -0.193     0         0      --           vdec_top_trial_1.rst
N1     both levels, 0cd1224      cts        --          --           --         --        --     --           netlist_sims_1.rst
P8     vdec_core, e1ae59f        place      -0.566      -3.542       not run    not run   --     1.968        vdec_core_route_2.rst
G3     vdec_core, first lead     grt        -0.959      -34.7        +0.030     0         --     2.082        vdec_core_route_2.rst
G4     vdec_core, e1ae59f        grt        -0.674      -357.9       +0.030     0         --     --           vdec_core_route_2.rst
R2     vdec_core, first lead     route      -2.392      -8.575       -0.606     0         0      2.082        vdec_core_route_2.rst
P9     vdec_core, unit regions   place      failed      --           not run    not run   --     --           vdec_core_route_2.rst
E1     vdec_core, R1 + ECO       eco        -3.479      -390.8       -0.140     --        0      --           vdec_core_eco_1.rst
R3     vdec_core, e1ae59f        route      -0.614      -5.898       -0.308     0         0      2.079        vdec_core_route_2.rst
T4     vdec, 38cc7bb on R2       grt        -4.888      -1,264       not run    0         --     --           vdec_top_2.rst
E2     vdec_core, R3 + ECO       eco        stopped     --           --         --        --     --           vdec_core_eco_2.rst
E3     vdec_core, R3 + ECO       eco        -1.134      -65.9        +0.014     --        0      --           vdec_core_eco_2.rst
E4     vdec_core, E3 + ECO       eco        -0.204      --           +0.154     --        0      --           vdec_core_eco_2.rst
E5     vdec_core, E4 + ECO       eco        -0.020      -0.051       -0.254     --        0      2.097        vdec_core_eco_2.rst
T5     vdec, first reread fix    grt        stopped     --           --         --        --     --           vdec_top_3.rst
T6     vdec, ad70878 on R3       route      -0.688      -6.005       -2.622     0         0      --           vdec_top_3.rst
T7     vdec, ad70878 on R3       route      -0.778      -3.227       -1.318     0         0      --           vdec_top_3.rst
T8     vdec, ad70878 on R3       route      -0.718      -3.711       -0.061     0         0      --           vdec_top_3.rst
T9     vdec, ad70878 on R3       route      -0.374      -2.088       +0.028     0         0      --           vdec_top_3.rst
T10    vdec, d54c995 on E5       route      -0.093      -0.603       +0.051     0         0      --           vdec_top_3.rst
E6     vdec_core, E5 + ECO       eco        -0.083      --           -0.171     --        0      --           vdec_core_eco_3.rst
E7     vdec_core, E6 + ECO       eco        stopped     --           --         --        --     --           vdec_core_eco_3.rst
T11    vdec, 2cdb6d4 on E6       route      stopped     --           --         --        --     --           vdec_core_eco_3.rst
R4     vdec_core, 2cdb6d4        route      -2.189      -4.862       -0.434     0         0      --           vdec_core_eco_3.rst
E8     vdec_core, R4 + ECO       eco        -0.654      --           -0.119     --        0      2.090        vdec_core_eco_3.rst
E9     vdec_core, E8 + ECO       eco        -0.369      --           -0.129     --        0      --           vdec_core_eco_3.rst
T12    vdec, c115359 on E8       route      +0.180      0            +0.061     0         0      --           vdec_top_4.rst
R5     vdec_core, ea0024d        grt        -0.856      -39.7        +0.050     0         --     --           vdec_core_closure_1.rst
R5b    vdec_core, speed script   place      +0.187      0            not run    not run   --     --           vdec_core_closure_1.rst
R6     vdec_core, ea0024d        grt        -0.575      -6.8         +0.050     0         --     --           vdec_core_closure_1.rst
R7     vdec_core, a2ec176        grt        -3.084      -247.6       +0.050     0         --     --           vdec_core_closure_1.rst
T13    vdec, 581a7a7 on E8       route      +0.195      0            +0.013     0         --     --           vdec_core_closure_1.rst
R8     vdec_core, band trees     cts        stopped     --           --         --        --     --           vdec_core_closure_1.rst
R9     vdec_core, 7fd55ad        grt        -0.702      -4.6         +0.050     0         --     --           vdec_core_closure_1.rst
R10    vdec_core, 5a5e6b2        grt        -0.551      -4.2         +0.050     0         --     --           vdec_core_closure_1.rst
R9     vdec_core, 7fd55ad        route      -0.010      -0.010       -0.182     0         0      --           vdec_core_closure_1.rst
E10    vdec_core, R9 + ECO       eco        -0.026      -0.026       -0.016     --        0      --           vdec_core_closure_1.rst
R11    vdec_core, 3f5cb02        cts        stopped     --           --         --        --     --           vdec_core_closure_2.rst
E11    vdec_core, R9 + ECO       eco        +0.001      0            +0.048     --        0      --           vdec_core_closure_2.rst
E11    vdec_core, R9 + ECO       sign-off   +0.0013     0            +0.036     0         0      --           vdec_core_closure_2.rst
R12    vdec_core, 19e3c57        grt        -0.264      -0.3         --         0         --     --           vdec_core_closure_2.rst
R13    vdec_core, dcfb4af        grt        -0.843      -11.4        --         0         --     --           vdec_core_closure_2.rst
R13    vdec_core, dcfb4af        route      -0.341      -0.406       -0.249     0         0      --           vdec_core_closure_2.rst
E12    vdec_core, R13 + ECO      eco        +0.185      0            +0.050     --        0      --           vdec_core_closure_2.rst
R13    vdec_core, d25407a        sign-off   +0.185      0            +0.034     0         0      2.080        vdec_core_closure_2.rst
T14    vdec, d25407a on E11      route      pass        --           pass       0         --     --           vdec_core_closure_2.rst
T15    vdec, 67dff6e on E11      route      pass        --           pass       0         --     --           vdec_core_closure_2.rst
T16    vdec, 67dff6e on R13      route      pass        --           pass       0         --     --           vdec_core_closure_2.rst
R14    vdec_core, 724d44a        route      -0.341      --           -0.249     0         0      --           vdec_signoff_1.rst
R14    vdec_core, cf6a274        sign-off   +0.185      0            +0.034     0         0      2.080        vdec_signoff_1.rst
T17    vdec, 395086b on R14      sign-off   not ended   --           --         0         --     --           vdec_signoff_1.rst
R15    vdec_core, d42770b        route      -0.341      --           -0.249     0         0      --           vdec_signoff_2.rst
R15    vdec_core, d42770b        sign-off   +0.185      0            +0.034     0         0      2.080        vdec_signoff_2.rst
T18    vdec, d42770b on R15      sign-off   +0.472      0            +0.020     0         0      --           vdec_signoff_2.rst
R15    vdec_core, d42770b        release    +0.185      0            +0.034     0         0      2.080        vdec_signoff_2.rst
T18    vdec, c50e723 on R15      release    stopped     --           --         --        --     --           vdec_signoff_2.rst
T18    vdec, 32d113a on R15      release    +0.472      0            +0.020     0         0      --           vdec_signoff_2.rst
T18    vdec, bdef0ee on R15      sign-off   +0.472      0            +0.020     0         0      --           vdec_signoff_3.rst
R15    vdec_core, 1b2166b        release    +0.185      0            +0.034     0         0      2.080        vdec_signoff_3.rst
T18    vdec, 1b2166b on R15      release    +0.472      0            +0.020     0         0      --           vdec_signoff_3.rst
X1     vdec_core, ECO 1 on R15   eco        -1.736      -7.278       +0.044     --        --     --           vdec_core_eco1_1.rst
X2     vdec_core, ECO 1 on R15   eco        -0.172      -0.294       +0.045     --        0      --           vdec_core_eco1_1.rst
X3     vdec_core, ECO 1 on R15   grt        stopped     --           --         --        --     --           vdec_core_eco1_1.rst
X4     vdec_core, ECO 1 on R15   eco        cap miss    --           --         --        --     --           vdec_core_eco1_1.rst
X5     vdec_core, f66bda0, R15   eco        +0.134      0            +0.047     --        0      --           vdec_core_eco1_1.rst
X5     vdec_core, fac37b5        sign-off   +0.134      0            +0.032     0         0      2.080        vdec_eco1_signoff_1.rst
T19    vdec, copy of T18         frozen     refused     --           --         --        --     --           vdec_eco1_signoff_1.rst
T19    vdec, T18 DEF on X5       report     SPEF names  --           --         --        --     --           vdec_eco1_signoff_1.rst
T19    vdec, fac37b5 on X5       sign-off   +0.432      0            +0.016     0         0      --           vdec_eco1_signoff_1.rst
X5     vdec_core, 5b0873f        release    +0.134      0            +0.032     0         0      2.080        vdec_eco1_signoff_1.rst
R15    vdec_core, bd9b7c9        rebuild    +0.185      0            +0.042     0         0      --           vdec_eco1_signoff_2.rst
X5     vdec_core, bd9b7c9        sign-off   +0.134      0            +0.032     0         0      2.080        vdec_eco1_signoff_2.rst
T19    vdec, bd9b7c9 on X5       release    +0.432      0            +0.016     0         0      --           vdec_eco1_signoff_2.rst
T18    vdec, bd9b7c9 on R15      mutants    --          --           --         --        --     --           vdec_eco1_signoff_2.rst
Q1     vdec_core, 8877939        place      -0.830      -13.97       not run    not run   --     2.149        vdec_core_r12_1.rst
Q1     vdec_core, 8877939        grt        failed      --           --         34        --     --           vdec_core_r12_1.rst
Q2     vdec_core, no buffering   place      +0.113      0            not run    not run   --     2.146        vdec_core_r12_1.rst
Q3     vdec_core, 8877939, 8 th  place      -0.586      -7.39        not run    not run   --     --           vdec_core_r12_1.rst
Q4     vdec_core, fef630d        place      +0.129      0            not run    not run   --     2.143        vdec_core_r12_1.rst
T20    vdec, 890cb0d, new grid   cts        -0.095      --           +0.058     not run   --     --           vdec_top_r12_1.rst
M1     vdec, 9808b6d             mutants    --          --           --         --        --     --           vdec_core_r12_1.rst
M2     vdec, 4461547             mutants    --          --           --         --        --     --           mutants_2.rst
Q5     vdec_core, 2000fcd        place      -0.053      -0.087       not run    4,600     --     2.145        vdec_core_r12_2.rst
Q5     vdec_core, 2000fcd        cts        +0.096      0            +0.050     --        --     2.220        vdec_core_r12_2.rst
Q5     vdec_core, 2000fcd        grt        -1.398      -42.6        --         stopped   --     --           vdec_core_r12_2.rst
Q5b    vdec_core, repairs moved  grt        failed      --           --         --        --     --           vdec_core_r12_2.rst
Q5c    vdec_core, c3e7546        grt        -1.397      -105.2       --         failed    --     --           vdec_core_r12_2.rst
Q5d    vdec_core, stock order    grt        failed      --           --         --        --     --           vdec_core_r12_2.rst
Q5e    vdec_core, full fallback  grt        -1.397      -105.2       --         failed    --     --           vdec_core_r12_2.rst
X1     vdec_core, Q5 tree        grt        -7.920      -2,494.9     --         0         --     --           vdec_core_r12_2.rst
X2     vdec_core, clock M4-M5    grt        -7.809      -4,140.9     --         --        --     --           vdec_core_r12_2.rst
T21    vdec, 2000fcd on Q5 cts   route      --          --           --         0         --     --           vdec_core_r12_2.rst
M3     vdec, 5953b63             mutants    --          --           --         --        --     --           vdec_core_r12_2.rst
X6     vdec_core, Q5 tree        grt        -7.689      --           --         0         --     --           vdec_core_r14_1.rst
Q6     vdec_core, d0a4b41        cts        +0.091      0            +0.050     --        --     2.223        vdec_core_r14_1.rst
Q6     vdec_core, d0a4b41        grt        stopped     --           --         0         --     --           vdec_core_r14_1.rst
X7     vdec_core, Q6 tree        grt        -7.853      -1,968.4     --         0         --     --           vdec_core_r14_1.rst
X8     vdec_core, Q6 tree        grt        -3.215      -476.9       --         0         --     --           vdec_core_r14_1.rst
Q7     vdec_core, 1fd44d6        place      +0.076      0            not run    not run   --     --           vdec_core_r14_1.rst
X9     vdec_core, Q7 tree        grt        -1.203      -45.0        --         0         --     --           vdec_core_r14_1.rst
Q7     vdec_core, bfcc5a0        grt        crashed     --           --         0         --     --           vdec_core_r14_1.rst
Q7     vdec_core, dd4e136        grt        -2.008      -17.7        --         0         --     --           vdec_core_r14_1.rst
Q8     vdec_core, 2337a6f        place      -0.005      -0.005       not run    not run   --     --           vdec_core_r14_1.rst
Q8     vdec_core, 2337a6f        cts        +0.088      0            +0.050     --        --     2.228        vdec_core_r14_1.rst
Q8     vdec_core, 2337a6f        grt        -0.301      -8.0         --         0         --     2.252        vdec_core_r14_1.rst
Q8     vdec_core, 2337a6f        route      not run     --           --         0         0      2.255        vdec_core_r14_1.rst
M4     vdec, 2337a6f             mutants    --          --           --         --        --     --           vdec_core_r14_1.rst
M5     vdec, d3049de             mutants    --          --           --         --        --     --           vdec_core_r14_1.rst
Q8     vdec_core, 2337a6f        finish     +0.150      0            -0.161     --        0      2.255        vdec_r15_1.rst
E13    vdec_core, 85758d4        eco        failed      --           --         --        --     --           vdec_r15_1.rst
E13    vdec_core, Q8 + ECO       eco        +0.041      0            +0.049     --        0      --           vdec_r15_1.rst
E14    vdec_core, E13 + ECO      eco        +0.102      0            +0.049     --        0      --           vdec_r15_1.rst
T22    vdec, a706654 on E14      flat       +0.278      0            -1.923     0         --     --           vdec_r15_1.rst
T23    vdec, a915635 on E14      flat       +0.423      0            +0.001     0         --     --           vdec_r15_1.rst
E14    vdec_core, a706654        sign-off   +0.102      0            +0.051     0         0      2.255        vdec_r15_1.rst
T23    vdec, a915635 on E14      sign-off   not ended   --           --         --        --     --           vdec_r15_1.rst
M6     vdec, a915635             mutants    --          --           --         --        --     --           vdec_r15_1.rst
Q9     vdec_core, 2337a6f        cts        +0.096      0            +0.050     --        --     2.228        vdec_r16_1.rst
Q9     vdec_core, 2337a6f        grt        -2.836      -62.5        --         0         --     2.275        vdec_r16_1.rst
Q9     vdec_core, 2337a6f        finish     -1.910      -16.04       -0.13      --        0      2.278        vdec_r16_1.rst
E15    vdec_core, Q9 + ECO       eco        -1.242      -4.733       +0.048     --        0      --           vdec_r16_1.rst
E16    vdec_core, E15 + ECO      eco        +0.101      0            +0.049     --        0      --           vdec_r16_1.rst
E17    vdec_core, E16 + ECO      eco        +0.101      0            +0.047     --        0      2.284        vdec_r16_1.rst
T24    vdec, 69c9dad on E17      flat       +0.359      0            +0.019     0         --     --           vdec_r16_1.rst
M7     vdec, a8a7612             mutants    --          --           --         --        --     --           vdec_r16_1.rst
E17    vdec_core, 7c359c9        sign-off   +0.101      0            +0.049     0         0      2.284        vdec_r16_1.rst
X10    vdec_core, Q9 grt         grt        -1.262      --           --         --        --     --           vdec_r16_1.rst
X11    vdec_core, Q9 grt, bare   grt        -1.791      --           --         --        --     --           vdec_r16_1.rst
TQ9    vdec, a8a7612 on Q9 cts   cts        --          --           --         --        --     --           vdec_r16_1.rst
A1     vdec_core, Q9 base GDS    antenna    --          --           --         --        0      --           vdec_r16_1.rst
T24    vdec, 69c9dad on E17      sign-off   +0.288      0            +0.064     --        --     --           vdec_r16_1.rst
A2     vdec, T24 GDS             antenna    --          --           --         --        0      --           vdec_r16_1.rst
A3     vdec, T24 without diodes  antenna    --          --           --         --        118    --           vdec_r16_1.rst
T25    vdec, e7ca3d9 on E17      flat       +0.333      0            +0.027     0         --     --           vdec_r16_1.rst
T25    vdec, e7ca3d9 on E17      sign-off   +0.041      0            +0.069     --        --     --           vdec_r16_1.rst
A4     vdec, T25 GDS             antenna    --          --           --         --        0      --           vdec_r16_1.rst
=====  ========================  =========  ==========  ===========  =========  ========  =====  ===========  ==============================

Area is cell and macro area of the placed level, or the chip area after
synthesis for L1. T1's strip area excludes ``u_core``. From C1 on, the timing
of the ``cts`` and ``grt`` rows is that after the clock tree with placement
parasitics, their overflow that of the flow's own global routing, and
their hold the repair's target; R1's timing is sign-off's, on parasitics
extracted from the routed partition, and its DRC count is the router's.
T2's timing is the top alone on placement estimates with the partition's
clock-tree views, T3's sign-off's on the routed partition's views. From P8
on the flow's estimates use the wire capacitance fitted to the sign-off
extraction (``flow/scripts/wire_rc.tcl``), and the TNS of the ``grt`` rows is
the repair's end-point total. P9 is the trial of unit regions, which the
placer refused (GPL-0301). E1's timing is the sign-off method's after the
ECO, its hold the fast corner's. E3 to E5 are rounds of the ECO stage, each
on the database of the one before, with timing by the sign-off method (E5's
by sign-off itself) and the worst hold of every mode and corner. T6 to T10
are tops on the frozen strip with sign-off's timing on the partition's
views: the worst setup of the functional modes, its total, and the worst
hold of every mode. E2 was stopped in its first report and T5 at global route.

A clean-clone rehearsal of ``.ci/run`` on commit dc4d666 failed the early
sign-off of the partition: its constraints had dropped the driving cell of
the clock input, which the sdc check requires (``clk: no set_driving_cell``
in func, shift and bist). Commit aa6b803 restored it, and the rehearsal of
aa6b803 passed.

``runs/signoff.csv`` holds the main figures of the last whole sign-off run of
each level, written by ``signoff run --record`` (E8 and T12); the command's
``record`` check compares later runs with it.

A clean-clone rehearsal of ``.ci/run`` on commit e7ff088 (empty HOME)
exited 0 in 43.5 minutes, with placed timing at -0.235 ns as before. The
mutants were drawn again with signoff 1.6d: 25 of 30 caught, 3 others
proved equivalent, survivor 32 still undecided, so its ``tool:`` row stays.

R4, E8 and T12 are the levels built again from a clean checkout after the
machine that held E5 to T11 was replaced. R4's timing is that of the ECO
stage's report before E8 (the sign-off method), E8's and T12's sign-off's,
E9's the stage's report after the round. E9 is a second ECO round on E8,
kept out of the top and the sign-off runs of this pass.

Clean-clone rehearsals of ``.ci/run`` (empty HOME, eight threads): commit
2cdb6d4 failed the partition's early sign-off on the clock's driving cell
(runs/vdec_core_eco_3.rst); commits d8b0836, af24113 and 829578a exited 0 in
35 to 41 minutes, with placed timing at -0.235 ns. Commit e69dcca passed as well.
The rehearsal of 449bd6e failed in the top's synthesis, started by the
parallel part of ``make ci``::

    json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 1118 column 1 (char 40979)
    make[4]: *** [Makefile:268: do-yosys] Error 1

ORFS names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two targets of one
recipe, so under a parallel make it ran yosys twice on one ``mem.json``.
Earlier rehearsals of the same flow passed, the two runs not colliding. The
flow's calls of ORFS now run it with ``-j 1`` (commit b7ecfdd).

R5 to R7 are the closure pass's partitions, each judged at placement or
global route: R5b's timing is the placed figure of ``make core-timing``, and
the other rows give the global route's opening repair figure (R7), its
final one (R5, R6, R10) or the figure after the design repair that follows
it (R9's grt row), with the hold of the repair after the tree. R9's route
row is the ECO stage's report before its first round (the sign-off
method), with the worst hold of every corner. R6 was
routed on four threads to try the ECO stage. T13's timing is sign-off's
``slack`` check alone on E8's views.

Clean-clone rehearsals of ``.ci/run`` with four threads for the flow, on a
machine shared with partition runs: commit 02b90f6 failed the floorplan
check at 60.1% utilization against its 60% (runs/vdec_core_closure_1.rst);
commit 199e42a passed in 25.3 minutes, with placed timing at +0.117 ns,
and commit feee5fb in 19.5 minutes with the same figure.


R11 to R13 and E11 are the second half of the closure pass
(runs/vdec_core_closure_2.rst). R11 was started from synthesis in an empty
build folder and stopped in global route; R12 and R13 take its placement
and build the tree again with the fixes named in the record. E11 is the
mended ECO stage on R9 (two rounds), taken through sign-off: its ``eco`` row
is the stage's report after the last round and its ``sign-off`` row is
sign-off's own figure. R13's grt row is the figure after global route's
last repair, its route row the ECO stage's report before the first round,
E12 that report after the second round (R13's ECO rounds), and its
sign-off row the whole recorded run of the partition of record. T14 to T16
give sign-off's slack check alone, which passes.

A clean-clone rehearsal of ``.ci/run`` on commit aabb2f7 (empty HOME, eight
threads, beside partition runs) passed in 18.2 minutes, with placed timing
at +0.117 ns.
Commit d7f1c75 passed the same rehearsal in 17.9 minutes.

R14 and T17 rebuild R13 and T16 on a replaced machine (runs/vdec_signoff_1.rst):
R14's ECO rounds and its recorded sign-off give R13's figures exactly. Its
route row is the ECO stage's report before the first round. T17's whole
sign-off run had no verdict when the session ended. A clean-clone
rehearsal of ``.ci/run`` on commit 395086b passed in 12 minutes.

R15 and T18 are one ``make signoff`` of a clean clone of commit d42770b
(runs/vdec_signoff_2.rst), every step of the target in one run: SIGNOFF PASS
for both levels, with every project check passing. R15's route row is the
ECO stage's report before the first round; its figures and R15's sign-off
equal R13's and R14's. T18's hold is at the fast corner (the slow-corner
hold is +0.239 ns).
The release rows are ``signoff run --release`` on the same databases: the
partition's passed; the top's first was stopped once its mutant draw had
failed (25 of 30, survivor 32 undecided), and its second ended SIGNOFF FAIL
on the mutant draw alone, every other check passing. A clean-clone
rehearsal of ``.ci/run`` on commit 32d113a passed in 650 s.

The rows of bdef0ee and 1b2166b (runs/vdec_signoff_3.rst) judge R15's and
T18's databases again, the top carrying the partition at R15's power. The
``sign-off`` row of bdef0ee is the top's recorded run (SIGNOFF PASS, 30
passed, 76.14 mW). The release rows are release 1.0.1: the partition's at
``-j 4`` and the top's at ``-j 1`` with nothing else running, both SIGNOFF
PASS, the top's mutant draw deciding survivor 32 (26 of 30).

X1 to X5 are the trials of ECO 1's stage on a copy of R15's variant ``eco``
(runs/vdec_core_eco1_1.rst), timed by the stage's own reports on OpenRCX
parasitics. X1 to X4 ran on versions of the stage scripts that were not
committed: X1 timed the new nets without wire at global route, X2 missed
setup and one fanout limit, X3 stopped in the global-route repair
(RSZ-0074) and X4 left ``result[17]`` at 0.31 pF against 0.30. X5 is the
stage of commit f66bda0, closed in every mode at both corners; its DRC
column is the router's count, and the sign-off of the ECO has not run.

The X5 rows of fac37b5 and 5b0873f are ECO 1's sign-off at the partition
(runs/vdec_eco1_signoff_1.rst): the recorded run and the release run, both
SIGNOFF PASS, timed by the sign-off's extraction. T19 is T18 with ``u_core``
on X5's abstract; its recorded run left DRC out (SIGNOFF PARTIAL, 30
passed), and its DRC column is the run of DRC alone on commit 0352dd5. The
two T19 rows above it are the variants that failed on the way: T18's
database only read and written again was byte for byte T18's, which the
``frozen`` check refuses as a start, and a database rebuilt from T18's DEF
lost the module hierarchy, so that the flow's final report could not find
2,002 nets and pins of its own SPEF.

The rows of bd9b7c9 are one ``make signoff`` of a clean clone
(runs/vdec_eco1_signoff_2.rst). Its ``rebuild`` row is release 1.0.1's
partition made again from the committed files, timed by the repair stage's
own report: its DEF, netlist and abstract, and T18's, equal release 1.0.1's
byte for byte (``make release-match``). The X5 row of bd9b7c9 is the ECO
partition's sign-off in that run (SIGNOFF PASS, 30 passed, the figures of
the recorded run of 5b0873f to the last digit). The T19 row of bd9b7c9 is
the top's release run on that run's databases (SIGNOFF FAIL on the mutant
draw alone, 31 passed: the ``tool:`` row ``vdec-eco1:mutants:all``), made after it
at ``-j 1`` with nothing else running, since that run's own top step
stopped on a pair of flags that the command refuses. The T18 ``mutants``
row of bd9b7c9 is release 1.0.1's top draw alone (``--only mutants``, ``-j
1``), which decided survivor 32 (26 of 30), a retry of the ``tool:`` row
``vdec:mutants:all``.

Q1 and Q2 are the first partitions of release 1.2's RTL (the AVS+
arithmetic), not yet a layout of record: Q1 with the flow as it stands at
eight threads, whose global route stopped on 34 overflows, and Q2 through
placement at four threads with the placement repair's buffer move left
out, Q3 as Q2 at Q1's eight threads, and Q4 the placement of the CI rehearsal of fef630d, whose vector
predictor splits its adders. T20 is the top on a placed partition of
release 1.1's RTL with the new grid and the shift hold timed (hold is shift
mode at the fast corner on the cfg pins). M1 is the top's mutant draw on
release 1.2's RTL, 25 of 30, and M2 the same draw after the study of its
survivors, none of which a test can catch. Q5 is release 1.2's partition with rows 2 and 3
aligned, through global routing: its CTS row gives the repair's slack with
its 0.1 ns margin, and its grt row the setup repair's end before the
incremental route stopped the flow on four overflowing edges. Q5b to Q5e
took the same tree through the global route stage in four other ways, none
of which reached detailed routing. X1 and X2 are single global routes of Q5's tree without repair, which split the slack between clock and data (X2 with the clock nets on Metal4 and Metal5 only). T21 is the top built on views of Q5's
tree stage, a check that the top's flow runs, not a timing figure. M3 is
the draw again with ``arithmetic`` among the bench runs of design.json.

Q6 and Q7 take Q5's synthesis through the partition's flow again: Q6 with
four band trees and the trunk through the channel of rows 2 and 3 nearest
the clock pin, from Q5's placement, stopped in the setup repair at global
route, and Q7 also with the 160 um channel of rows 4 and 5, from the
floorplan on; Q7's grt row is the last of its hook's full routes, which the
stage no longer runs. Q8 is release 1.2's RTL with the four further mends
of the standard's arithmetic, from synthesis with the flow of Q7 and the
stage's final hook; its grt row is the stage's end, and its route row the detailed route
after four antenna rounds, from which no timing was extracted. X6 to X9
are single global routes in sessions of their own, on the slow corner and
without the stage's repairs: X6 and X7 measure each register's clock shift
(Q5's and Q6's trees), X8 and X9 add one design repair (Q6's and Q7's
trees). Q7's first grt row is the hook that repaired inside incremental
routes, which crashed the router; its second is the hook that routed in
full after each repair. M4 and M5 are the mutant draws of the CI
rehearsals of 2337a6f (24 of 30) and d3049de (25 of 30), each of which
passed, in 32 and 30 minutes.

Q8's finish row is the stock final report of the routed base variant, both
corners in one session. E13 and E14 are the two rounds of the ECO stage on
it, each row the stage's report after the round on sign-off's extraction
(worst setup at the slow corner, worst hold at the fast one, func mode).
T22 and T23 are the top built on E14's views; their rows are flat timing of
both levels linked (worst setup, func, slow; worst hold over every mode and
corner), T22's hold the removal miss in shift that commits 039e166 and
a915635 mend. E13's failed row is the stage's first try, which stopped in an antenna round
(DRT-0352). E14's sign-off row is the partition's SIGNOFF PASS; T23's
sign-off was stopped unfinished after failing crossings. M6 is the mutant
draw of the CI rehearsal of a915635 (25 of 30) (runs/vdec_r15_1.rst).

Q9 is Q8's placement (the same synthesis and flow up to the clock tree)
with an antenna diode beside each gate at a hardened edge from the clock
tree on; its cts row is the flow's estimate after the post-tree repairs and
before the diodes were legalized, its grt row the stage's end after its
full route, its finish row the stock final report. E15 to E17 are the three
rounds of the ECO stage on it (sign-off's extraction, as for E13), E17 the
variant of record. T24 is the top built on E17's views; its row is flat
timing of both levels (worst setup func slow, worst hold over every mode and
corner). M7 is the mutant draw of the CI rehearsal of a8a7612 (25 of 30),
and E17's sign-off row the partition's SIGNOFF PASS. X10 and X11 are full
global routes of Q9's global-route database in sessions of their own, with
and without the block diodes. TQ9 is a trial top on views of Q9's tree,
which left ten diodes 50 to 61 um from their gates and set the reach of
80 um. A1 to A4 are ``make antenna-strict`` (A3 ``make
antenna-strict-bare``); their DRC column counts failing items, 0 where
every item passed or was accepted up to 220. T24's sign-off row is its
items run one at a time, which failed electrical (304 fF against 300 at
``u_linkctl/hdr_drop``); T25 is the top again with the repair to 80% of the
limits, its sign-off row its items run one at a time, of which drc had not
ended (runs/vdec_r16_1.rst).
