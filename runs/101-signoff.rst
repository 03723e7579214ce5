.. ----------------------------------------------------------------------
.. 101-signoff.rst
.. Whole sign-off of release 1.1 from a clean checkout
.. ----------------------------------------------------------------------

======================================
101 Sign-off of release 1.1
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 7617596 with an empty build folder, at the pinned 4 layout
threads and 8 sign-off threads. It synthesized the frozen RTL, built the
layout from the floorplan to the GDS, ran the project's own checks and
the hand-off views, and then the whole sign-off, which wrote its figures
to ``runs/signoff.csv``. The finished DEF is byte for byte that of step 4
of run 100 (sha256 f573f19c...). The make target took 73 minutes and the
sign-off 49 of them. Its verdict lines stand in
runs/excerpts/101-signoff.txt::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three earlier starts were stopped. The first ran out of disk space
during synthesis, the second was stopped together with a trial run that
shared its process group, and the third ended in the power recovery on
a timer command that the layout tool does not have, which commit
7617596 replaced by a walk of the database.

2. Own checks
=============

Every own check of ``make signoff`` passed on this layout except the
hand-off read-back. ``make check-handoff`` depends on the views of
``make handoff`` and stopped with it, so it gave no figure.

==========================  ==================================================
Check                       Result
==========================  ==================================================
``make check-place``        18 passed, 0 failed
``make check-clock``        ``clk`` 221.8 to 271.0 ps at SS, skew 49.2 ps (TT
                            35.5 ps, FF 34.6 ps), port registers 12.5 ps from
                            their mean, bound 70 ps
``make check-vt``           SLVT 2.8% of the cells
``make check-supply``       0 markers of the M8 and M9 rules over the die
``make reset-x``            no control output unknown after reset
``make scan-shift``         every chain shifts in order
``equivalence-finished``    finished netlist equal to the RTL
``make check-bus``          9 of 9 stations in their regions, every stage met
``make handoff``            fail: ``cur_ready`` and ``ref_ready`` early output
                            times off the netlist (6.8 and 6.0 ps at FF)
``make check-handoff``      fail, stopped with ``make handoff``
==========================  ==================================================

3. Figures
==========

The main figures are compared below with those of release 1.0 (run 061
at TT for power and drop, run 070 at SS).

============================  ===================  ===================
Figure                        Release 1.0          Run 101
============================  ===================  ===================
Verdict                       PASS                 PASS
Setup slack, worst (SS)       +44.3 ps             +17.8 ps
Hold slack, worst (FF)        +9.8 ps              +7.4 ps
Hold slack, shift mode (FF)   +9.8 ps              +7.4 ps
Clock skew (flops)            29.5 ps              29.0 ps
Port register skew            12.0 ps              15.9 ps
Clock slew (TT)               24.8 ps              24.4 ps
Power at SS (workload)        124.4 mW             120.2 mW
Static drop at SS, VDD        1.24% (7.83 mV)      2.19% (13.8 mV)
Static drop at SS, VSS        1.01% (6.33 mV)      1.02% (6.43 mV)
Placed cells                  88,196               82,337
Hold buffers                  7,463                2,174
Utilization                   53.2%                51.9%
Router violations             0                    0
DRC markers judged            0                    0
DRC markers of stock rules    177,012 (16 rules)   98,457 (15 rules)
Mutants killed                96.7%                96.7%
============================  ===================  ===================

The power of the workload at SS is split below by
``scripts/power_split.py`` (runs/090-power-split.rst for release 1.0).

=======================  ===========  ===========
Part (mW)                Release 1.0  Run 101
=======================  ===========  ===========
Clock tree               5.930        5.734
Registers                16.239       15.387
Combinational            21.691       19.615
Hold buffers             0.392        0.038
Standard-cell leakage    1.197        0.460
Standard cells           45.449       41.234
SRAMs, with leakage      78.953       78.940
Total                    124.402      120.174
=======================  ===========  ===========

The standard cells draw 9.3% less than in release 1.0. The leakage fell
by 0.74 mW and the internal power by most of the rest, from the flavour
swaps of the power recovery. The hold buffers save 0.35 mW.

The hold buffers of the same build were counted afterwards by ``make
hold-buffers`` (runs/excerpts/101-hold-buffers.txt), against release
1.0 (runs/070-baseline.rst).

===========================  ===========  =========
Cause                        Release 1.0  Run 101
===========================  ===========  =========
Register to SRAM input       1,703        678
Input port to register       1,493        416
Scan path (SI pin)           3,906        1,035
Register to register         359          45
To an output port            2            0
All (area)                   7,463        2,174
                             (614.3 um2)  (155.0 um2)
Clock tree stage             3,944        1,206
Global route stage           1,803        881
Routed stage                 1,716        87
===========================  ===========  =========

The DRC markers of the windows that both releases drew are compared by
rule in runs/excerpts/101-drc.txt (``scripts/drc_windows.py``, which
counts the markers of ``violations.txt`` in the 10 um square of each
window and stops on an unparsed line). M8.S.8 gives no marker anywhere,
and every via rule fell with the stacks. Two cell rules rose::

    LIG.S.4-5            3783     3792  rise
    M1.S.2               3899     3904  rise

Both are abutment rules of the stock cells, which sign-off does not
judge. They follow the placement, which the grid, the hold repair and
the clock changes moved, and the grid draws neither layer. The rise
stands in ``signoff/pending``.

4. Not checked
==============

The hand-off read-back is open (``signoff/pending``), and its setup
comparison was taken from the same boundary in run 103. The SRAM timing
views are typical only, so paths through the macros and the macro power
are estimates. The DRC ran on 92 of the die's 459 windows, and no
further draw was made on this layout. The window squares of
``scripts/drc_windows.py`` are centred on each window's V1 shapes, which
matched 90 windows of the two runs, and markers in the margin outside a
square are not counted (1,470 of release 1.0's and 302 of run 101's).
