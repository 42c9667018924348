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
