.. ----------------------------------------------------------------------
.. 112-signoff.rst
.. Whole sign-off of releases 1.1 and 1.2 from a clean checkout
.. ----------------------------------------------------------------------

==============================================
112 Sign-off of releases 1.1 and 1.2
==============================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` ran in a
clean checkout of commit aaf5a59 with an empty build folder, at the
pinned 4 layout threads. The target synthesized the frozen RTL, built
the release 1.1 layout to the GDS, patched a copy of the sources,
synthesized it, ran the ECO of release 1.2 on the release 1.1 database,
ran the own checks and the hand-off of both layouts, and ran the sign-off
command on ``signoff/ime.toml`` and ``signoff/ime_eco1.toml``, each of
which wrote its figures to ``runs/signoff.csv``. The target ended with
exit status 0 after 2 hours. The release 1.1 DEF is byte for
byte that of run 106 (sha256 90f0d71e...), and the ECO DEF that of run
111 (sha256 0f470f91...). The verdict lines stand in
runs/excerpts/112-signoff-ime.txt and runs/excerpts/112-signoff-eco1.txt::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ime_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both configurations now run the M8 and M9 rules over the whole die as
their own deck (drc 4 of 4 items). The frozen check of the ECO passed
with ``frozen.except allows 35 changes``, the swept gates, and its goals
passed with ``net_cell_change = 16`` (at most 430) and ``cells_moved = 0``,
recording ``cells_added = 51``, ``cells_resized = 0`` and
``nets_rerouted = 218``.

2. Own checks
=============

Every own check of ``make signoff`` passed on both layouts.

==============================  ===========================================  ===========================================
Check                           Release 1.1                                  Release 1.2 (ECO)
==============================  ===========================================  ===========================================
Floorplan and scan              18 passed, 0 failed                          18 passed, 0 failed
Clock at SS                     ``clk`` 221.8 to 271.0 ps, skew 49.2 ps      the same
SLVT share                      2.8%                                         2.8%
Four-state reset                no control output unknown                    no control output unknown (patched RTL)
Scan shift                      every chain shifts in order                  every chain shifts in order
Equivalence of the finished     equal to the RTL                             equal to the patched RTL
netlist
Bus plan                        pass                                         pass
Hand-off read-back              567 ports within 2 ps at SS, TT and FF       567 ports within 2 ps at SS, TT and FF
Hand-off slacks                 setup 15.3 against 17.8 ps, hold 8.0         setup 14.7 against 17.8 ps, hold 8.0
                                against 7.4 ps                               against 7.4 ps
==============================  ===========================================  ===========================================

``make eco1-port-slacks`` gave the ``res`` figures of run 111: setup
39.2 and 40.3 ps at SS, hold 25.5 and 26.3 ps at FF, for releases 1.1
and 1.2.

3. Figures
==========

The main figures of the two sign-offs are compared below.

============================  ===================  ===================
Figure                        Release 1.1          Release 1.2
============================  ===================  ===================
Verdict                       PASS (28)            PASS (29)
Setup slack, worst (SS)       +17.8 ps             +17.8 ps
Hold slack, both modes (FF)   +7.4 ps              +7.4 ps
Port register skew            15.9 ps              15.9 ps
Power at SS (workload)        120.17 mW            120.18 mW
Static drop at SS, VDD        2.19% (13.8 mV)      2.19% (13.8 mV)
Static drop at SS, VSS        1.02% (6.43 mV)      1.02% (6.43 mV)
Placed cells                  82,337               82,353
Router violations             0                    0
DRC markers of stock rules    98,457               98,763
Mutants killed                96.7%                96.7%
============================  ===================  ===================

``make check-drc-cells`` judged the ECO's sign-off DRC against release
1.0 on the 89 windows that both drew, and passed: no rule rose outside
the kit's cells, and every kit cell holds the markers per instance that
it held in release 1.0 (runs/excerpts/112-drc-cells.txt). Against release
1.1 on their 91 shared windows the same script fails on one rule: the
markers of M5.S.5 outside the cells rose from 545 to 547, where the
router laid the touched nets again. That rule is one that stock blocks
break, and the sign-off DRC does not judge it.

4. Not checked
==============

The SRAM timing views are typical only, so paths through the macros and
the macro power are estimates. The DRC ran on 92 of the die's 459
windows. The hold buffers of release 1.2 were not counted by
``make hold-buffers``, which reads the stages of the release 1.1 flow;
the ECO added no buffer, so the count of run 106 stands.
