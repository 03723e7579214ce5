.. ----------------------------------------------------------------------
.. 106-signoff.rst
.. Whole sign-off of release 1.1 from a clean checkout
.. ----------------------------------------------------------------------

======================================
106 Sign-off of release 1.1
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit e40e24c with an empty build folder, at the pinned 4 layout
threads and 8 sign-off threads. The layout flow of that checkout is the
one of commit 1441981, and the commit after it adds an analysis script
only. The target synthesized the frozen RTL, built the layout from the
floorplan to the GDS, ran the project's own checks and the hand-off
views, then the whole sign-off, which wrote its figures to
``runs/signoff.csv``, and last the hand-off read-back against those
figures. The finished DEF and netlist are byte for byte those of run 104
(DEF sha256 90f0d71e...). The make target took 86 minutes and the
sign-off 55 of them. Its verdict lines stand in
runs/excerpts/106-signoff.txt::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record that the run wrote is the same, figure for figure, as the
one of run 101, so ``runs/signoff.csv`` did not change.

2. Own checks
=============

Every own check of ``make signoff`` passed, and the target ended with
exit status 0.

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
``make handoff``            pins agree within 1 nm, and every view agrees
                            with the netlist within 2 ps at all 567 ports
``make check-handoff``      worst setup 15.3 ps against sign-off's 17.8 ps,
                            worst hold 8.0 ps against 7.4 ps, both within
                            5 ps
==========================  ==================================================

3. Figures
==========

The main figures are compared below with those of release 1.0 (run 061
at TT for power and drop, run 070 at SS) and of the first layout of
release 1.1 (run 101).

============================  ===================  ===================  ===================
Figure                        Release 1.0          Run 101              Run 106
============================  ===================  ===================  ===================
Verdict                       PASS                 PASS                 PASS
Setup slack, worst (SS)       +44.3 ps             +17.8 ps             +17.8 ps
Hold slack, worst (FF)        +9.8 ps              +7.4 ps              +7.4 ps
Hold slack, shift mode (FF)   +9.8 ps              +7.4 ps              +7.4 ps
Clock skew (flops)            29.5 ps              29.0 ps              29.0 ps
Port register skew            12.0 ps              15.9 ps              15.9 ps
Clock slew (TT)               24.8 ps              24.4 ps              24.4 ps
Power at SS (workload)        124.4 mW             120.2 mW             120.2 mW
Static drop at SS, VDD        1.24% (7.83 mV)      2.19% (13.8 mV)      2.19% (13.8 mV)
Static drop at SS, VSS        1.01% (6.33 mV)      1.02% (6.43 mV)      1.02% (6.43 mV)
Placed cells                  88,196               82,337               82,337
Hold buffers                  7,463                2,174                2,174
Utilization                   53.2%                51.9%                51.9%
Router violations             0                    0                    0
DRC markers judged            0                    0                    0
DRC markers of stock rules    177,012 (16 rules)   98,457 (15 rules)    98,457 (15 rules)
Mutants killed                96.7%                96.7%                96.7%
============================  ===================  ===================  ===================

The 8 cells that the power recovery now keeps at their routed flavour
lie on paths to ``cur_ready`` with slack to spare, so no figure of
sign-off moved by 0.1 of its unit. The power of the workload at SS splits
as in run 101 (``scripts/power_split.py``): clock tree 5.734 mW,
registers 15.387 mW, combinational 19.615 mW, hold buffers 0.038 mW and
standard-cell leakage 0.461 mW, which make 41.234 mW of standard cells,
9.3% under the 45.449 mW of release 1.0, and 78.940 mW in the SRAMs.
``make hold-buffers`` on the same build counted 2,174 hold buffers, as
in run 101 (runs/excerpts/106-hold-buffers.txt).

The sign-off DRC drew the same 92 windows as run 101 and gave the same
count for every rule. Against release 1.0 on the 90 windows that both
drew, LIG.S.4-5 and M1.S.2 keep the rise of run 101 (3,783 to 3,792 and
3,899 to 3,904), and every other rule fell or stayed
(runs/excerpts/106-drc.txt). Record 105 gives their cause.

4. Not checked
==============

The SRAM timing views are typical only, so paths through the macros and
the macro power are estimates. The DRC ran on 92 of the die's 459
windows, and no further draw was made on this layout. The window
squares of ``scripts/drc_windows.py`` are centred on each window's V1
shapes, and markers in the margin outside a square are not counted.
