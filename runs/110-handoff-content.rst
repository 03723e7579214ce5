.. ----------------------------------------------------------------------
.. 110-handoff-content.rst
.. Hand-off views that follow the content of their inputs
.. ----------------------------------------------------------------------

==================================================
110 Hand-off views that follow their inputs
==================================================

1. Run
======

The rules of ``flow/handoff.mk`` followed file dates, so a new date on
the finished database wrote every view again. Each view now depends on
a digest of its inputs written by ``scripts/stamp.sh``, as the layout
stages do, and reruns only when one of them changes in content. The
inputs of each step are listed below.

====================  =========================================================
Step                  Inputs
====================  =========================================================
Copies                The file copied (GDS, netlist, SPEF, bus plan,
                      integration notes)
Abstract              Database, ``flow/handoff.tcl``, SS library list
Constraints           Database, SPEF, the mode's SDC,
                      ``scripts/handoff_sdc.tcl``, the corner's library list
Timing views          Database, SPEF, the corner's constraints without port
                      drivers, ``flow/handoff.tcl``,
                      ``scripts/handoff_view_arcs.py``, library list
Read-back             Abstract, GDS, netlist, SPEF, timing views, their
                      constraints, finished DEF, ``scripts/handoff_pins.py``,
                      ``scripts/handoff_read.tcl``, library lists, tolerances
Slacks (check)        Standalone constraints, netlist, SPEF, the read-back's
                      model figures, the sign-off record and its name,
                      ``scripts/handoff_read.tcl``,
                      ``scripts/handoff_summary.py``, library lists
====================  =========================================================

The database and SPEF are hashed once into digests of their own, which
the views list. The finished files are no prerequisites, so ``make
handoff`` never starts a layout run, and a missing file fails its
digest (``scripts/stamp.sh: missing input /tmp/rev15/none/ime.gds``).
Every path comes from a variable whose default is the path used so far,
so another release is handed off beside this one with, for example::

    make handoff HANDOFF_FINAL_DIR=build/eco1/final HANDOFF_DIR=build/eco1/handoff HANDOFF_RECORD=ime_eco1
    make check-handoff HANDOFF_FINAL_DIR=build/eco1/final HANDOFF_DIR=build/eco1/handoff HANDOFF_RECORD=ime_eco1

``HANDOFF_RECORD`` names the sign-off record that ``make check-handoff``
compares the slacks with (``ime`` by default).

The steps below ran at commit cb9bd28, one after the other with 4
layout threads, on a copy of the release 1.1 build (layout of commit
1441981, build of run 106), whose views had been written without
digests.

2. Result
=========

The first ``make handoff`` wrote every view and passed its read-back.
The views are byte for byte those of run 106, and ``make
check-handoff`` gave run 106's slacks (worst setup 15.3 ps against
sign-off's 17.8 ps, worst hold 8.0 ps against 7.4 ps). Each later step
redid only what its change reached, as listed below. The two scripts
are those in ``scripts/``. Each comment was taken out again before the
next step, which redid the same files.

=========================================  ======================================  ==========
Step                                       Work done                               Time
=========================================  ======================================  ==========
First ``make handoff`` with digests        Every view and the read-back            2 min 8 s
``make handoff`` again                     None                                    7 s
New dates on the five finished files       None                                    9 s
Comment added to ``handoff_view_arcs.py``  The three timing views, whose content   1 min 19 s
                                           was the same, so the read-back did
                                           not rerun
Comment taken out again                    The three timing views                  1 min 15 s
First ``make check-handoff``               The slacks of both modes at each        30 s
                                           corner
``make check-handoff`` again               None                                    7 s
Comment added to ``handoff_sdc.tcl``       The six constraints, whose content      36 s
                                           was the same, so no view and no check
                                           reran (``make check-handoff``)
Release 1.0 into ``build/rel10/handoff``   Every view of that folder, and          2 min 1 s
                                           nothing in ``build/handoff``
``make handoff`` in both folders again     None                                    5 s each
=========================================  ======================================  ==========

A step that did no work ran the digests and printed the results kept
from the last read-back. Its file dates, taken before and after, stayed
the same for every view, digest and result. The release 1.0 read-back
passed as well (567 ports within 2.0 ps at each corner, worst arrival
0.6 ps at ``ref_ready``).

3. Not checked
==============

The release 1.2 layout did not exist in this build, so only a dry run
(``make -n``) showed its paths, every one of them under
``build/eco1``. ``make check-clock`` still copies its per-pin reports
to ``HANDOFF_DIR/clock`` without a digest. The recipes themselves are
not part of any digest, as in the layout stages.
