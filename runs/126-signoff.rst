.. ----------------------------------------------------------------------
.. 126-signoff.rst
.. Whole sign-off of release 2.0 at commit 7ced63f
.. ----------------------------------------------------------------------

================================================
126 Sign-off of release 2.0 at commit 7ced63f
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
7ced63f beside the locked files, with an empty build folder and an empty
``HOME``. It took 41 minutes from synthesis to the last own check. The
commit adds to run 120 the hand-off extraction (run 122), the late sink
stops with their sign-off fault (run 124) and the scan link tracer (run
125), and changes no RTL, constraint or layout script. The finished DEF
has the sha256 5ba4fa3b4855 of run 120, and every flow figure, clock
report and sign-off figure equals that run's. A clean run at commit
e620291, before the tracer and the fault, had given the same DEF and
SIGNOFF PASS with 28 checks. The record in ``runs/signoff.csv`` was
written again unchanged. Excerpts are in
``runs/excerpts/126-signoff.txt`` and ``runs/excerpts/126-own-checks.txt``.

2. Sign-off
===========

The sign-off command ended with::

    PASS  faults       1 of 1 items passed, 7 s
    SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock check passed, and the new fault check planted the store fault
of ``tests/faults/store_slot.patch`` and saw ``make late-stop`` fail.
The mutants check caught 30 of 30 and 19 of 20, with the reset value of
the drain counter the only survivor. The figures are those of run 120:
setup +5.8 ps at SS, hold +7.4 ps at FF, 133.6 mW at SS, 79,062
synthesized cells and 4,182 cycles per macroblock.

3. Own checks
=============

The own checks gave the results below.

========================  ==================================================
Check                     Result
========================  ==================================================
``check-place``           17 passed, every scan link in the netlist
``check-outline``         604 pins and 95 straps equal to release 1.2
``check-clock``           skew 57.9, 48.1 and 41.5 ps, port registers within
                          9.9 ps of their mean
``check-vt``              1.7% SLVT
``hold-buffers``          2,142
``reset-x``               pass
``columns8``              pass
``late-stop``             pass on the RTL, fail on each of the five faults
``scan-shift``            every chain shifts in order
``equivalence-finished``  equivalent
``check-bus``             pass
``handoff``               FAIL, ``s_axi_arvalid`` hold 3.0 and 2.3 ps below
                          the netlist at SS and TT
``port-slacks``           worst setup +27.2 ps (``nbr_in``) at SS, worst hold
                          +11.5 ps (``nbr_in``) at FF
``check-drc-cells``       FAIL, 6 figures rose over 16 rules
``check-handoff``         slacks within 0.1 ps of sign-off, FAIL on the views
========================  ==================================================

``make signoff`` therefore exited with status 2. The two failures are
those of runs 122 and 123 and stay in ``signoff/pending``. The port
slacks are read with the hand-off SPEF, extracted as sign-off extracts,
and are higher than the +23.5 ps of run 120, which used the layout
tool's extraction.

4. Not checked
==============

The sign-off DRC samples 92 windows, and the DRC criterion judges the
82 of them that release 1.2's run also drew. The views' hold arcs were
compared with sign-off's timer on ``s_axi_arvalid`` only (run 122).
