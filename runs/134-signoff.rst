.. ----------------------------------------------------------------------
.. 134-signoff.rst
.. Whole sign-off of release 2.2 from a clean checkout
.. ----------------------------------------------------------------------

================================================
134 Sign-off of release 2.2
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
2c22c2b beside the locked files, with an empty build folder and an empty
``HOME``. It patched the sources, synthesized and laid out release 2.2,
ran every own check and the hand-off, and then the sign-off command on
``signoff/ime_1250.toml``. It took 66 minutes, of which the sign-off
command took 36. The finished DEF has the sha256 ca0e8d6c5edb of the
trial build of run 133. ``make ci`` passed in 12 minutes from another
clean clone of the same commit. Excerpts are in
``runs/excerpts/134-signoff.txt`` and ``runs/excerpts/134-own-checks.txt``.

2. Sign-off
===========

The sign-off command ended with::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record went to ``runs/signoff.csv`` under ``ime_1250``. Its figures
are listed below against those of release 2.0 (run 126).

================================  ====================  ====================  =============
Figure                            Release 2.0           Release 2.2           Limit
================================  ====================  ====================  =============
Setup slack, SS                   +5.8 ps               +10.8 ps              0
Hold slack, FF                    +7.4 ps               +7.3 ps               0
Clock skew                        31.3 ps               33.7 ps               80 ps
Port register skew                17.2 ps               17.0 ps               40 ps
Insertion delay                   260.8 ps              256.0 ps              350 ps
Static drop, ``VDD`` at SS        1.08% (6.80 mV)       0.99% (6.22 mV)       3%
Static drop, ``VSS`` at SS        0.96% (6.06 mV)       1.28% (8.06 mV)       3%
Power at SS                       133.6 mW              134.8 mW              none
Macro power at SS                 87.4 mW               87.4 mW               none
Synthesized cells                 79,062                79,498                100,000
Die area                          43,382 um2            43,382 um2            43,390 um2
Cycles per macroblock             4,182                 4,182                 4,296
Search latency                    11 cycles             11 cycles             13 cycles
Crossing bus latency              3 cycles              3 cycles              3 cycles
================================  ====================  ====================  =============

The worst ``VDD`` point is the clock buffer ``clkbuf_4_2__f_clk`` at
(29.376, 139.59) um, which drives seven leaf buffers beside the west
crossing slice, and the worst ``VSS`` point
the port buffer ``input5909`` at (2.43, 138.78) um on the west core
edge. The crossings check found the 14 crossings of the raw resets into
their synchronizers, and the fault of the late sink stops was caught.

3. Own checks
=============

Every own check passed except the DRC criterion against release 1.2.

========================  ==================================================
Check                     Result
========================  ==================================================
``check-place``           19 passed, the drop power of placement and finish
                          at the limits' figures
``check-outline``         604 pins and 95 straps equal
``check-clock``           skew 55.9, 38.8 and 32.4 ps, insertion of ``clk``
                          215 to 271 ps at SS
``check-vt``              1.5% SLVT
``hold-buffers``          2,371
``reset-x``               pass
``reset-crossing``        pass, 110 and 32 changes watched
``columns8``              pass
``late-stop``             pass on the RTL, fail on each of the five faults
``scan-shift``            every chain shifts in order
equivalence               equivalent
``check-bus``             pass
``handoff``               pass, 567 ports within 2.0 ps at each corner
``port-slacks``           worst setup +10.8 ps (``nbr_in``) at SS, worst hold
                          +14.3 ps (``nbr_in``) at FF
``check-handoff``         setup 10.9 ps against sign-off's 10.8, hold 7.3
                          against 7.3
``check-drc-cells``       FAIL, 5 figures rose over 15 rules
========================  ==================================================

On the 78 windows that the sign-off runs of release 1.2 and 2.2 both
drew, the markers outside the kit's cells rose as given below, and the
14 spare DFFHQNx1 flops in those windows carry one LIG.S.4-5 and one
V1.S.4 marker of their own cell each. The rises are those of release 2.0
in kind, on a placement that differs from it (runs/123-drc-density.rst).

==============  ===========  ===========
Rule            Release 1.2  Release 2.2
==============  ===========  ===========
M4.S.5          1,362        1,622
M5.S.5          425          583
V5.M6.AUX.2     13,811       14,742
==============  ===========  ===========

``make signoff`` therefore exited with status 2. The row ``drc-cells``
of ``signoff/pending`` gives these figures.
