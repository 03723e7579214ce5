.. ----------------------------------------------------------------------
.. 137-release.rst
.. Release run of release 2.2 on the build of run 136
.. ----------------------------------------------------------------------

===================================================
137 Release run of release 2.2, one module per file
===================================================

1. Run
======

``signoff run signoff/ime_1250.toml --release`` ran on the build of run
136 in the same clean clone of commit 853d3de, with an empty ``HOME``
and its own output folder, and took 29 minutes. It ended with::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 19 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with the row of ``ime_1250``
in ``runs/signoff.csv``, and all 18 items agreed. The full output is in
``runs/excerpts/137-release.txt``.

2. Results
==========

Every check gave the items and notes of run 135, in another order. The
mutants check passed with the two survivors of run 135: bit 50 of a
result store slot stuck at 0, which the late sink stops of ``make
late-stop`` catch (passed in run 136), and the reset value of the drain
counter in search control, which changes no port (run 124).
