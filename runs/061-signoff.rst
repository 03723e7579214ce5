.. ----------------------------------------------------------------------
.. 061-signoff.rst
.. Whole sign-off of the final layout from a clean checkout
.. ----------------------------------------------------------------------

======================================
061 Sign-off of the final layout
======================================

1. Run
======

``make signoff PNR_THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
ran in a clean checkout of commit 3ab9f81 with an empty build folder. It
synthesized the frozen RTL, built the layout from the floorplan to the
GDS, ran the project's own checks and the hand-off views, and then the
whole sign-off. The finished DEF and netlist are byte for byte those of
the same flow run in the working build folder (run 060, commit
3b39928), so the layout repeats exactly at a pinned thread count. The
sign-off took 45 minutes on 12 threads, and its verdict lines stand in
runs/excerpts/061-signoff.txt::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Own checks
=============

Every own check of ``make signoff`` passed on this layout.

=====================  ==================================================
Check                  Result
=====================  ==================================================
``make check-place``   18 passed, 0 failed
``make check-clock``   ``clk`` 223.6 to 273.5 ps at SS, skew 49.9 ps,
                       port registers 10.3 ps from their mean
``make check-vt``      SLVT 4.3% of 88,196 cells
``make reset-x``       no control output unknown after reset
``make scan-shift``    every chain shifts in order (16 chains, 10,725
                       flops)
``make check-bus``     9 of 9 stations in their regions, every stage met
``make handoff``       606 pins, 567 timed ports within 2 ps in every view
``check-handoff``      standalone constraints give +41.4 ps of setup and
                       +10.5 ps of hold, within 5 ps of sign-off's
=====================  ==================================================

3. Figures
==========

The main figures of the run are compared below with those of the last
whole sign-off of the earlier layout (run 009, commit f744042).

============================  ===============  ===============
Figure                        Run 009          Run 061
============================  ===============  ===============
Verdict                       FAIL (clocks)    PASS
Setup slack, worst            +30.4 ps         +44.3 ps
Hold slack, worst             +10.5 ps         +9.8 ps
Clock latency, mean           248.9 ps         255.4 ps
Clock skew (flops)            64.5 ps          29.5 ps
Port register skew            45.1 ps          12.0 ps
Clock slew                    28.6 ps          24.8 ps
Power (workload)              131.3 mW         133.1 mW
Static IR drop, worst         1.91% (13.3 mV)  1.24% (8.7 mV)
Placed cells                  86,477           88,196
Utilization                   52.9%            53.2%
Router violations             0                0
DRC markers judged            0                0
DRC markers of stock rules    111,774          177,012
Mutants killed                93.3%            96.7%
Lines, branches covered       99.6%, 99.3%     99.6%, 99.3%
============================  ===============  ===============

The stock-rule markers rose with the M8 straps, whose 0.126 um spacing
breaks M8.S.8 of the kit's deck, a rule that the technology LEF does
not give the router (specification, section 6).

4. Not checked
==============

The SRAM timing views are typical only, so paths through the macros and
the macro power are estimates. The DRC deck ran on 92 of the die's 459
windows; two further draws are run 063. No device was extracted, since
the kit has no LVS deck. The RTL check rests 1,217 of 33,929 compare
points on 20,000 random cycles rather than a proof. The two surviving
mutants are shown equivalent in runs/050-tests.rst. The IR drop is
static, with ideal supplies on the 47 M9 pin shapes of each net.
