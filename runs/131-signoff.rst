.. ----------------------------------------------------------------------
.. 131-signoff.rst
.. Whole sign-off of releases 2.0 and 2.1 at commit ec18d55
.. ----------------------------------------------------------------------

================================================
131 Sign-off of releases 2.0 and 2.1
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
ec18d55 beside the locked files, with an empty build folder and an empty
``HOME``. It rebuilt release 2.0 with the DEF sha256 5ba4fa3b4855 of
runs 120 and 126, drew release 2.1 on it, ran the own checks of both
layouts side by side and then the sign-off command on ``ime_1250`` and
``ime_1250_eco1``. It took 2 hours 45 minutes, of which the two sign-off runs took 53 and
45 minutes. Excerpts are in
``runs/excerpts/131-signoff.txt`` and ``runs/excerpts/131-own-checks.txt``.

``make eco`` at that commit did not synthesize the patched copy, so
``equivalence-eco-finished`` stopped with ``No rule to make target
'build/eco1/synth/ref_noscan.v'``, and the ECO's sign-off would have
found no synthesized netlist. ``make eco-synth`` was therefore run in
the clone while the own checks ran, before the ECO's sign-off, and the
equivalence check was run there again afterwards. Commit 128ace2 makes
the synthesis part of ``make eco``. It changes no input of any layout or
check.

2. Sign-off
===========

The sign-off command ended with::

    SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  frozen       14 of 14 items passed, 576 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS ime_1250_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

For ``ime_1250_eco1`` the frozen check held ports, pins, pin order,
outline, clock tree, base layers and M6 to M9 with V5 to V8, and the
goals gave 0 cells added, removed, resized and moved and 59 nets
rerouted, at the ceiling of 59. Its equiv check (against the
resynthesized patched netlist) and rtl check (against the patched RTL)
passed, the bench passed 15 of 15 items, coverage and mutants passed,
and the drc and lvs checks passed. Setup is +5.8 ps at SS and hold
+7.4 ps at FF in both layouts, power 133.6 mW at SS and the drop on
``VDD`` 1.08% in both. The records of both configurations went to
``runs/signoff.csv``, that of ``ime_1250`` unchanged.

3. Own checks
=============

The own checks gave the results below for both layouts.

========================  ===================================  ===================================
Check                     Release 2.0                          Release 2.1
========================  ===================================  ===================================
``check-place``           17 passed                            17 passed, 2 of 2 plain flops behind
                                                               a scan multiplexer
``check-outline``         604 pins and 95 straps equal         the same
``check-clock``           skew 57.9, 48.1 and 41.5 ps          skew 57.8, 48.1 and 41.4 ps
``check-vt``              1.7% SLVT                            1.7% SLVT
``hold-buffers``          2,142                                not run, no cell added
``reset-x``               pass                                 pass on the patched RTL
``columns8``              pass                                 pass with the patched bench
``late-stop``             pass on the RTL, fail on each of     the extra bench of ``ime_1250_eco1``
                          the five faults
``scan-shift``            every chain shifts in order          every chain, with the flag flops,
                                                               shifts in order
equivalence               equivalent                           inconclusive after 2,982 s, 60
                                                               registers of the reference without
                                                               a partner
``check-bus``             pass                                 pass
``handoff``               pass, 567 ports within 0.0 ps        pass, 567 ports within 0.0 ps
``port-slacks``           worst setup +27.2 ps (``nbr_in``)    ``res`` +40.8 ps at SS and +25.1 ps
                          at SS, worst hold +11.5 ps at FF     at FF, against +40.8 and +25.3 ps
``eco-masks``             .                                    M2 to M5 and V1 to V4
``check-drc-cells``       FAIL, 6 figures rose over 16 rules   FAIL, the same 6, with M4.S.5 at
against release 1.2                                            1,649 for 1,647
``eco-drc-start``         .                                    FAIL, M4.S.5 1,841 to 1,843
``check-handoff``         slacks within 0.0 ps of sign-off     slacks within 0.0 ps of sign-off
========================  ===================================  ===================================

The ECO's equivalence check first stopped on the missing synthesis (see
above) and was run again in the clone after ``make eco-synth``, where it
ended as listed.

4. Not checked
==============

The one marker that the ECO adds against its start lies at x = 206.25
um, y = 112.2 um, on the routed branch of the tapped net ``_013456_``
from its driver, which is the only changed net there. It is an M4.S.5
marker of the kind that via landings make (run 123). The plan asks for
such a net to be routed again before the routing is written back, and
no second route was tried, so the criterion stays a miss in
``signoff/pending``.

The ECO's own equivalence check against the patched RTL did not end in a
proof. Sign-off's rtl and equiv checks passed on the same netlist.

The DRC criteria judge the windows that the sign-off DRC drew: 82 in
common with release 1.2 and all 92 with release 2.0.
