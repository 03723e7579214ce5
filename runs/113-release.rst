.. ----------------------------------------------------------------------
.. 113-release.rst
.. Release run of the ime block, release 1.2
.. ----------------------------------------------------------------------

======================================
113 Release run of release 1.2
======================================

1. Run
======

The build of run 112 was gone, so the whole sign-off ran again first:
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` in a clean
checkout of commit 534616a with an empty build folder. It ended with
exit status 0 after 48 minutes. The release 1.1 DEF (sha256 90f0d71e...)
and the ECO DEF (sha256 0f470f91...) are byte for byte those of runs 106
and 111, and the two records left ``runs/signoff.csv`` unchanged, since
every figure came out as in run 112. Every own check passed on both
layouts with the figures of run 112, the hand-off slacks among them
(release 1.1: setup 15.3 against 17.8 ps, hold 8.0 against 7.4 ps;
release 1.2: setup 14.7 against 17.8 ps, hold 8.0 against 7.4 ps), and
so did the ``res`` port slacks of ``make eco1-port-slacks`` (setup 39.2
and 40.3 ps at SS, hold 25.5 and 26.3 ps at FF, for releases 1.1 and
1.2). The verdict lines stand in runs/excerpts/113-signoff.txt::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ime_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/ime_eco1.toml --release -j 12`` then judged the
ECO layout in the same checkout and build folder, with its own output
folder, in 18 minutes and 13 GB. The sign-off command refuses
``--record`` together with ``--release``, so the record stands as the
make target wrote it. The verdict lines stand in
runs/excerpts/113-release.txt::

    PASS  frozen       11 of 11 items passed, 267 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ime_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. Result
=========

Every check passed under the release bars, and the record check found
the figures of this run equal to those in ``runs/signoff.csv``. The
frozen table allowed its 35 changes, the swept gates, and the goals held
with ``net_cell_change = 16`` (at most 430) and ``cells_moved = 0``,
recording ``cells_added = 51``, ``cells_resized = 0`` and
``nets_rerouted = 218``. The one row of ``signoff/pending`` is the
project's own open item, the clock trunk, which names no sign-off check.

The main figures of the run are given below.

=========================  ===============
Figure                     Value
=========================  ===============
Setup slack, worst (SS)    +17.8 ps
Hold slack, worst (FF)     +7.4 ps
Power at SS (workload)     120.18 mW
Cell area                  12,582 um2
Wire length                6.7655e+05 um
Timed endpoints            46,356
Synthesized cells          75,510
=========================  ===============

3. Repeat at commit 0f1b8aa
===========================

Commit 0f1b8aa adds ``make eco1-columns8`` (run 114) to ``make
signoff``. A clean checkout of it repeated both steps: ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` ended with exit status 0
after 59 minutes, with the same DEFs, the same verdicts, hand-off and
``res`` slacks as above, ``columns8: the vectors run passes at 8
columns``, and ``runs/signoff.csv`` unchanged; the release run then gave
``SIGNOFF PASS ime_eco1: 30 passed`` with its record, frozen table and
goals, in 20 minutes. The RTL check rested 1,219 of its 33,929 compare
points on random cycles for ``ime`` and 1,216 for ``ime_eco1``, in both
checkouts.

4. Not checked
==============

The release run judged the same 92 sampled DRC windows as run 112, and
no further draw was made. The SRAM views are typical only, so the macro
power and the paths through the macros are estimates, as in run 112.
The two mutants that survive are those of release 1.1
(runs/050-tests.rst).
