Release 1.0.1 runs (T18 on R15)
===============================

The databases are those of R15 and T18, built by the ``make signoff`` of
commit d42770b (runs/vdec_signoff_2.rst). Commit bdef0ee changed only the
top's configuration, which now carries the partition at R15's sign-off
power, 73.267 mW, in place of E8's 80.17 mW, and the summary of ``make
signoff``. No RTL, constraint, flow script or database changed.

The top's recorded run
----------------------

``signoff run signoff/vdec.toml -j 8 --record`` on T18's databases at
commit bdef0ee, from 01:37 to 02:39 UTC (62 minutes), with the two helper
jobs of the next change (a synthesis and a netlist comparison) beside it:

::

    PASS  mutants      2 of 2 items passed, 1014 s
    PASS  ir           3 of 3 items passed, 815 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vdec: 30 passed; not applicable: frozen, rebuilt, faults, record

Thirty checks passed, the lock comparison among them. Only the power and
drop figures moved:

===============================  ============  ============
Figure                           T18 at        T18 at
                                 d42770b       bdef0ee
===============================  ============  ============
Power, workload                  83.042 mW     76.139 mW
Partition power carried          80.17 mW      73.267 mW
IR drop VDD_DEC, top             7.67 mV       7.01 mV
IR drop VSS, top                 5.93 mV       5.42 mV
IR drop VDD, top                 1.03 mV       1.03 mV
Setup, hold                      +0.472 ns,    +0.472 ns,
                                 +0.020 ns     +0.020 ns
Mutants (all, control)           26/30, 18/20  26/30, 18/20
===============================  ============  ============

The command's proof decided survivor 32 in this run. Its proof log
(``mutants/proofs/proof32.log``, run under ``prlimit --cpu=20``) ends::

    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =     4.51 sec

In the second release run of commit 32d113a, which left the survivor
undecided, the same log ends after its first line of that pair, with no
verdict. The PDR run on the same mutant (``spread32.log``, under
``prlimit --cpu=21``) reached 18.31 s in this run and 18.42 s in that one
without a result in either, so the decision rests on the first proof.

Release runs
------------

Both release runs were made on commit 1b2166b, the partition's first, with
nothing else of the project running on the machine (the helper jobs of the
next change were held until the top's run had ended):

=========  =======  ===========  ===========  =========  =================================
Level      Threads  Start (UTC)  End (UTC)    Minutes    Verdict
=========  =======  ===========  ===========  =========  =================================
vdec_core  -j 4     02:56:45     03:30:59     34         SIGNOFF PASS, 29 passed
vdec       -j 1     03:31:02     05:35:25     124        SIGNOFF PASS, 31 passed
=========  =======  ===========  ===========  =========  =================================

The partition's run::

    PASS  drc          3 of 3 items passed, 1902 s
    PASS  mutants      2 of 2 items passed, 2048 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS vdec_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top's run::

    PASS  lvs          10 of 10 items passed, 355 s
    PASS  drc          3 of 3 items passed, 6003 s
    PASS  gatesim      22 of 22 items passed, 6570 s
    PASS  mutants      2 of 2 items passed, 7461 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vdec: 31 passed; not applicable: frozen, rebuilt, faults

At one thread no tool timed out, so ``patience`` was not raised. The DRC at
one thread ran the extra rules as one KLayout process over the die, from
03:34 to 04:58 UTC (84 minutes), then the main decks and the NWell rules,
ending at 05:11 (96 minutes in all, against 53 minutes at eight threads,
where the extra rules ran in six parts side by side).

Survivor 32, the rounding constant of ``rtl/vdec_dbf_edge.sv`` line 143, was
decided equivalent (``mutants.csv``: ``32,all,equivalent``), so the draw was
26 of 30 (86.7%) and 18 of 20 (90%). Its proof log
(``mutants/proofs/proof32.log``, under ``prlimit --cpu=20``) ends::

    Reached limit on the number of timeframes (8).
    Networks are equivalent.  Time =     4.28 sec

The log gives the time of the final proof step only, not the process's
processor seconds. The PDR run on the same mutant (``spread32.log``, under
``prlimit --cpu=21``) reached 18.62 s without a result, as in the earlier
runs.

Figures, equal to the recorded ones (the ``record`` check of each run):

=========================  ==============  ==============
Figure                     vdec_core       vdec
=========================  ==============  ==============
Setup slack                +0.18497 ns     +0.47189 ns
Hold slack                 +0.034279 ns    +0.020323 ns
Power, workload            73.267 mW       76.139 mW
IR drop (worst rail)       0.184%          0.584%
Mutants, all and control   26/30, 18/20    26/30, 18/20
DRC markers                0               0
=========================  ==============  ==============

The mutant row
--------------

``vdec:mutants:all`` stays in ``signoff/pending`` as a ``tool:`` row,
since the proof still decides survivor 32 only in some runs. It was decided
in T18's sign-off run of d42770b, in the recorded run above (eight threads,
beside a synthesis and a netlist comparison) and in the release run above
(one thread, alone), and left undecided in both release runs of release 1.0
(c50e723 at ``-j 8``, 32d113a at ``-j 4``, beside other work) and in a
``make signoff`` of a clean clone of d6b3ab9 on another machine at the
command's default thread count, whose top ended ``SIGNOFF OPEN vdec (not
signed off): 28 passed; open: mutants``. The sign-off runs of ``make
signoff`` now run the top at ``-j 1``; CI's mutant run is not pinned and
runs beside the partition's placement.
