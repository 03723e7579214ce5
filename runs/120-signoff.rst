.. ----------------------------------------------------------------------
.. 120-signoff.rst
.. Whole sign-off of release 2.0 from a clean checkout
.. ----------------------------------------------------------------------

================================================
120 Sign-off of release 2.0
================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
1d1deec with an empty build folder and an empty ``HOME``. It
synthesized the grade, laid it out, ran every own check, wrote the
hand-off views and ran the sign-off command on
``signoff/ime_1250.toml``. The same command had run before in the
working build of the same commit, and both builds gave the DEF with
sha256 5ba4fa3b4855 and the same figures. The record went to
``runs/signoff.csv`` under ``ime_1250``. Excerpts of the reports are in
``runs/excerpts/120-*.txt``.

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS in 38 minutes for the whole
target. The clean clone stood in a folder with no locked files beside
it, so the lock check had nothing to compare there, and the run in the
working build, where it passed, gave 28 checks::

    SIGNOFF PASS ime_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ime_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are listed below.

================================  ====================  =============
Figure                            Release 2.0           Limit
================================  ====================  =============
Setup slack, SS                   +5.8 ps               0
Hold slack, FF                    +7.4 ps               0
Clock skew                        31.3 ps               80 ps
Port register skew                17.2 ps               40 ps
Insertion delay                   260.8 ps              350 ps
Static drop, ``VDD`` at SS        1.08% (6.80 mV)       3%
Static drop, ``VSS`` at SS        0.96% (6.06 mV)       3%
Power at SS                       133.6 mW              none
Macro power at SS                 87.4 mW               none
Synthesized cells                 79,062                100,000
Die area                          43,382 um2            43,390 um2
Cycles per macroblock             4,182                 4,296
Search latency                    11 cycles             13 cycles
Crossing bus latency              3 cycles              3 cycles
================================  ====================  =============

The worst setup path runs from search control to the reference port's
ready register, ``u_ref_port/pin_ready``. The flow's own timing had
+20.0 ps there, so sign-off's extraction took 14.2 ps more.

3. Own checks
=============

Every own check but two passed.

=========================  ======  ==================================================
Check                      Result  Figures
=========================  ======  ==================================================
``check-place``            pass    17 of 17, start utilization 48.7%
``check-outline``          pass    604 pins and 95 M9 straps equal release 1.2's
``check-clock``            pass    skew 57.9, 48.1 and 41.5 ps at SS, TT and FF
                                   (limit 70), port registers within 6.1 ps
``check-vt``               pass    SLVT 1.7% of 85,723 cells
``hold-buffers``           pass    2,142 (release 1.2: 2,174; limit 3,700)
``reset-x``                pass    no control output unknown after reset
``columns8``               pass    ``vectors`` run with the range edge case
``scan-shift``             pass    every chain shifts in order
``equivalence-finished``   pass    finished netlist equal to the RTL
``check-bus``              pass    12 stations in their regions, every stage positive
``port-slacks``            pass    worst setup 23.5 ps (``nbr_in``) at SS, worst hold
                                   13.9 ps (``s_axi``) at FF
``check-drc-cells``        FAIL    6 figures rose against release 1.2
``handoff``                FAIL    ``s_axi_arvalid`` hold 2.0 to 3.1 ps off in the views
=========================  ======  ==================================================

The DRC criterion compares the sign-off DRC of release 2.0 with the
window table of release 1.2 on the 82 windows that both drew::

    M4.S.5         outside cells            1530                    1647                   rise
    M5.S.5         outside cells             499                     523                   rise
    V5.M6.AUX.2    outside cells           14869                   15022                   rise
    LIG.S.4-5      in DFFHQNx1                 0      0         -     12     12  1.000000  rise
    V1.S.4         in DFFHQNx1                 0      0         -     12     12  1.000000  rise
    GATE.ACTIVE.S.4 in AO211x2                 0      0         -      1      1  1.000000  rise

Three rules rose outside the kit's cells, where the router laid the
wires of a new netlist and placement. The other three rises are kit
cells with no instance in release 1.2's windows: the 12 spare flops in
the windows (DFFHQNx1, one LIG.S.4-5 and one V1.S.4 marker in each, as
in every SDFHx1 scan flop) and one AO211x2. Sign-off's own DRC check
passed, and no layout attempt was made against the criterion.

The hand-off read-back holds every view to the netlist within 2 ps. At
SS, TT and FF the views give ``s_axi_arvalid`` a hold slack of 77.2,
49.6 and 35.7 ps, against 80.3, 52.0 and 37.8 ps on the netlist. Every
other port agrees. The views are pessimistic on this port, and the
cause was not found. ``make check-handoff`` therefore did not compare
the views' slacks with the sign-off record.

Both misses stand in ``signoff/pending``, and ``make signoff`` exited
with status 2.
