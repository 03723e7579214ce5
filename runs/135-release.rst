.. ----------------------------------------------------------------------
.. 135-release.rst
.. Release run of release 2.2 on the build of run 134
.. ----------------------------------------------------------------------

================================================
135 Release run of release 2.2
================================================

1. Run
======

``signoff run signoff/ime_1250.toml --release`` ran on the build of run
134 in the same clean clone of commit 2c22c2b, with an empty ``HOME``
and its own output folder, and took 33 minutes. It ended with::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 18 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with the row of ``ime_1250``
that run 134 wrote to ``runs/signoff.csv``, and all 18 items agreed. The
full output is in ``runs/excerpts/135-release.txt``.

2. Mutants
==========

A release counts the design's own bench alone. The mutants check passed
and named two survivors. The store mutant of run 117 (bit 50 of a result
store slot stuck at 0) is caught by the late sink stops of ``make
late-stop``, which passed in run 134. The reset value of the drain
counter in search control changes no port (run 124). The estimator clock
gate mutant of run 132 was not drawn in this run.
