.. ----------------------------------------------------------------------
.. 107-release.rst
.. Release run of the ime block, release 1.1
.. ----------------------------------------------------------------------

======================================
107 Release run of release 1.1
======================================

1. Run
======

``signoff run signoff/ime.toml --release -j 8`` judged the finished
layout of commit 1441981 in the clean checkout and build folder of run
106, right after its whole sign-off, with its own output folder. It took
51 minutes. The sign-off command refuses ``--record`` together with
``--release``, so the record stands as run 106 wrote it. The verdict
lines stand in runs/excerpts/107-release.txt::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Result
=========

Every check passed under the release bars, and the record check found
the figures of this run equal to those that run 106 wrote to
runs/signoff.csv. No row of ``signoff/pending`` names a sign-off check.
The checkout still held the two rows of the hand-off read-back, which
run 106 closed and a later commit removed. The two rows left are the
project's own open items (the clock trunk and the DRC count of two cell
rules), which the README lists.

The main figures of the run are given below.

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

The release run judged the same sampled DRC windows as run 106, and no
further draw was made. The notes of run 106 (typical-only SRAM views,
the sampled DRC windows) hold here too.
