.. ----------------------------------------------------------------------
.. 127-release.rst
.. Release run of release 2.0 on the build of run 126
.. ----------------------------------------------------------------------

================================================
127 Release run of release 2.0
================================================

1. Run
======

``signoff run signoff/ime_1250.toml --release`` ran on the build of run
126 in the same clean clone of commit 7ced63f, with an empty ``HOME``,
and took 28 minutes. It ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the run's figures with ``runs/signoff.csv``,
which run 126 wrote, and every one of the 18 items agreed. The fault
check passed as in run 126. The full output is in
``runs/excerpts/127-release.txt``.

2. Figures
==========

The figures equal those of runs 120 and 126. The drop is 1.08% on
``VDD`` (6.80 mV at ``clkbuf_sram_10``) and 0.96% on ``VSS``, and the
port registers lie within 17.2 ps of their mean at FF (shift mode).

3. Not counted
==============

A release counts the design's own bench alone, so the mutants check
gave 29 of 30 and 19 of 20 and names the store mutant of run 117 as a
survivor again. The late sink stops of ``tests/late_stop_tb.sv``, an
extra bench, catch it in every whole run (runs 124 and 126).
