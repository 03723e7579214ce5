.. ----------------------------------------------------------------------
.. 064-release.rst
.. Release run of the ime block, release 1.0
.. ----------------------------------------------------------------------

======================================
064 Release run
======================================

1. Run
======

``signoff run signoff/ime.toml --release`` judged the final layout of
commit 3ab9f81 (the build of run 061) from a checkout of commit 0a92240,
whose changes after 3ab9f81 are documents and run records only. It took
60 minutes on 8 threads, beside the DRC draws of run 063. The sign-off
command refuses ``--record`` together with ``--release``, since a
release compares its figures with the record, so the record stands as
run 061 wrote it. The verdict lines stand in runs/excerpts/064-release.txt::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2. Result
=========

Every check passed under the release bars, and the record check found
the figures of this run equal to those that run 061 wrote to
runs/signoff.csv. Nothing is open in signoff/pending under a sign-off
check. The one row there, the planned clock trunk, is the project's own
and is listed in the README.

=========================  ===============
Figure                     Value
=========================  ===============
Setup slack, worst         +44.3 ps
Hold slack, worst          +9.8 ps
Power (workload)           133.1 mW
Cell area                  13,103 um2
Wire length                699,574 um
Timed endpoints            46,356
=========================  ===============

3. Not checked
==============

The release run judged the same sampled DRC windows as run 061; the
further draws are run 063. The notes of run 061 (typical-only SRAM
views, no device extraction, the RTL check's sampled compare points)
hold here too.
