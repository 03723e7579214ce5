.. ----------------------------------------------------------------------
.. 132-release.rst
.. Release run of release 2.1 on the build of run 131
.. ----------------------------------------------------------------------

================================================
132 Release run of release 2.1
================================================

1. Run
======

``signoff run signoff/ime_1250_eco1.toml --release`` ran on the build of
run 131 in the same clean clone of commit ec18d55, with an empty
``HOME``, and took 60 minutes, the last ten beside the ECO's
``check-handoff`` of run 131. It ended with::

    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime_1250_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's figures with the row of
``ime_1250_eco1`` that run 131 wrote to ``runs/signoff.csv``, and all 18
items agreed. The full output is in ``runs/excerpts/132-release.txt``.

2. Figures
==========

The figures equal those of run 131: setup +5.8 ps at SS, hold +7.4 ps
at FF, 133.6 mW at SS, a drop of 1.08% on ``VDD``, 0 cells added,
removed, resized or moved, and 59 nets rerouted.

3. Not counted
==============

A release counts the design's own bench alone, so the mutants check
gave 28 of 30 and 19 of 20 and names three survivors. The store mutant
of run 117 is caught by the late sink stops in every whole run. The
reset value of the drain counter in search control changes no port
(run 124). The third holds the estimator's clock gate enable at 1,
which only keeps the estimator clocked and changes no port either. It
was drawn again in the patched copy's function check of run 129, and no
test was written for it.
