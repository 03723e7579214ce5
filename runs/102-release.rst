.. ----------------------------------------------------------------------
.. 102-release.rst
.. Release run of the ime block, release 1.1
.. ----------------------------------------------------------------------

======================================
102 Release run of release 1.1
======================================

1. Run
======

``signoff run signoff/ime.toml --release -j 8`` judged the finished
layout of commit 7617596 in the clean checkout and build folder of run
101, right after its whole sign-off. It took 51 minutes. The sign-off
command refuses ``--record`` together with ``--release``, so the record
stands as run 101 wrote it. The verdict lines stand in
runs/excerpts/102-release.txt::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Result
=========

Every check passed under the release bars, and the record check found
the figures of this run equal to those that run 101 wrote to
runs/signoff.csv. No row of ``signoff/pending`` names a sign-off check.
Its rows are the project's own open items (the clock trunk, the hand-off
read-back and the DRC count of two cell rules), which the README lists.

=========================  ===============
Figure                     Value
=========================  ===============
Setup slack, worst (SS)    +17.8 ps
Hold slack, worst (FF)     +7.4 ps
Power at SS (workload)     120.2 mW
Static drop at SS, worst   2.19%
Cell area                  12,579 um2
Wire length                675,749 um
Timed endpoints            46,356
=========================  ===============

3. Not checked
==============

The release run judged the same sampled DRC windows as run 101, and no
further draw was made. The notes of run 101 (typical-only SRAM views,
the RTL check's sampled compare points, the hand-off read-back) hold
here too.
