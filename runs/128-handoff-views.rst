.. ----------------------------------------------------------------------
.. 128-handoff-views.rst
.. Timing views written and read back by the open timer
.. ----------------------------------------------------------------------

=====================================================
128 Timing views by the open timer
=====================================================

1. Run
======

The layout of release 2.0 was built again from commit 728c006, and its
DEF has the sha256 5ba4fa3b4855 of runs 120 and 126. ``make handoff``
and ``make check-handoff`` ran on it with 4 threads, first at commit
728c006 and then with the views written and read back by OpenSTA, the
timer that sign-off uses (``sta`` 3.1.0).

2. Cause
========

The read-back failed at commit 728c006 as in runs 122 and 126::

    over    s_axi_arvalid   slack   early   79.1    76.1    -3.0
    over    s_axi_arvalid   slack   early   52.0    49.7    -2.3

Both the views and the netlist figures they were held to came from the
layout tool. Its view writer states the hold arcs of ``s_axi_arvalid``
3.1 and 14.5 ps away from its own timer (run 122), and that timer times
the port 17.8 ps below sign-off's at SS. The same netlist, SPEF and
constraints in OpenSTA give the port 96.87 ps of hold at SS, the figure
of sign-off.

OpenSTA's ``write_timing_model`` alone did not give views within 2 ps
either. It relates a clock's arcs to the block pins that the clock is
defined on, so the ports of ``axi_clk``, defined on the clock gate, had
no arcs at all. A view written at SS with ``axi_clk`` deleted, so that
its registers were timed on ``clk``, still differed from the netlist in
976 of its figures. The writer sets every derate aside, so the input
slacks came out 6.3 to 42.1 ps high. It keeps the latest clock-to-output
time alone, so the earliest output times came out 6.9 to 193.8 ps late
(``s_axi_bvalid``). It also moves the output arcs with the load as a
lumped capacitance, which read 3 to 7 ps late at SS into the 4 fF of
the constraints.

3. Fix
======

``scripts/handoff_view.tcl`` runs in ``sta``, one corner in each
session, on the flat netlist, the hand-off SPEF and
``views_func_<corner>.sdc``. It measures every port with and without
the derates, deletes ``axi_clk`` so that its registers are timed on
``clk`` through their gate, and writes the model.
``scripts/handoff_view_adjust.py`` then moves each setup and hold arc by
the port's derate difference, places each output arc on the netlist's
nominal latest time at the load of the constraints, and adds a copy on
the earliest time with ``sdf_cond : "1'b1"``, since the timer joins two
arcs of one type between the same pins otherwise. The output-arc merge
of run 104 (``scripts/handoff_view_arcs.py``) and the layout tool's
view branch of ``flow/handoff.tcl`` are removed, because the single
model already holds the ``axi_clk`` registers on ``clk``.

Every read-back session runs in ``sta`` as well. Three changes of
``scripts/handoff_read.tcl`` follow that timer. Output arrivals are
read at the port's pin. An input that drives nothing (27 ``s_axi_*``
bits) or is held by case analysis (``scan_en``, ``test_mode``) is left
out, because the timer gives it its own input delay as a slack. The
hold multicycle count is worked out ahead of the
call, because the timer reads each exception command's own text as a
list.

The view steps logged::

    handoff view adjust: 766 check arcs derated, largest shift 42.05 ps (s_axi_wdata[5] setup fall), 185 outputs moved, largest 6.98 ps (s_axi_rdata[25] rise)
    handoff view adjust: 766 check arcs derated, largest shift 28.84 ps (s_axi_wdata[5] setup fall), 185 outputs moved, largest 4.76 ps (s_axi_rdata[20] rise)
    handoff view adjust: 766 check arcs derated, largest shift 21.45 ps (s_axi_wdata[5] setup fall), 185 outputs moved, largest 3.57 ps (s_axi_rdata[25] fall)

``make check-handoff`` ended with::

    view ss: 567 ports, 0 figures beyond 2.0 ps
    view tt: 567 ports, 0 figures beyond 2.0 ps
    view ff: 567 ports, 0 figures beyond 2.0 ps
    worst setup      5.8 ps, sign-off      5.8 ps, difference   -0.0 ps (at most 5.0): pass
    worst hold       7.4 ps, sign-off      7.4 ps, difference   +0.0 ps (at most 5.0): pass

4. Result
=========

The hold slack of ``s_axi_arvalid`` and the worst view difference of
each corner are given below, before and after the change. Each
difference is the view's figure less the netlist's, and the worst one
is listed for slacks and arrivals.

======  =================  =================  ====================  ====================
Corner  Before, netlist /  After, netlist /   Worst before, slack   Worst after, slack
        view (ps)          view (ps)          / arrival (ps)        / arrival (ps)
======  =================  =================  ====================  ====================
SS      79.1 / 76.1        96.87 / 96.87      -3.0 / 0.8            0.0 / 0.0
TT      52.0 / 49.7        64.41 / 64.41      -2.3 / 0.3            0.0 / 0.0
FF      38.0 / 36.0        47.10 / 47.10      -2.0 / 0.4            0.0 / 0.0
======  =================  =================  ====================  ====================

Both targets pass. The worst setup slack now equals sign-off's (it was
0.1 ps above), and the shift-mode hold at FF reads 8.2 ps where the
layout tool's timer gave 7.4 ps. The clock tree arcs of the views give
203.3 to 270.2 ps at SS, as before.

The SS view was edited in place to raise the ``s_axi_arvalid`` hold arc
by 3 ps on both edges, which made ``make handoff`` fail (read-back of
commit 637790e)::

    over    s_axi_arvalid   slack   early   96.9    93.9    -3.0
    handoff: the read-back failed

With the written view put back, ``make handoff`` and ``make
check-handoff`` passed again, and once more after the read-back had
left out the two ports held by case analysis.

5. Not checked
==============

The derate and output moves are taken from the same netlist session
that the read-back compares with, so the read-back confirms them at the
input delays and loads of the constraints only. Away from 4 fF the
output arcs follow the writer's lumped slope, which was not compared
with the netlist. The reset inputs have a setup arc alone and are left
out of the read-back as before, so their moved arcs were not compared.
No top read the views, and the shift mode still has no view.
