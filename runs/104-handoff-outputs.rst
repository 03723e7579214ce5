.. ----------------------------------------------------------------------
.. 104-handoff-outputs.rst
.. Output arcs of the timing views and output slack
.. ----------------------------------------------------------------------

====================================================
104 Output arcs of the timing views and output slack
====================================================

1. Run
======

Run 103 left two checks of the hand-off open on the release 1.1 layout
of commit 7617596. The timing views gave the earliest output times of
``cur_ready`` and ``ref_ready`` up to 29.4 ps late, and the standalone
constraints read a worst setup slack of 10.0 ps at SS, 7.8 ps below
sign-off. This run found the cause of each and changed the flow. Both
checks then passed.

The following ran on 4 threads in a checkout of commit 1441981, whose
build folder was a copy of the release 1.1 build. Only the power
recovery and the stages after it were rebuilt, since no other stage's
input changed.

- Six sessions of the layout tool on the release 1.1 layout, which
  wrote a timing view at each corner from a copy of the constraints
  without ``axi_clk`` and read it back (section 2).
- One session of the layout tool's timer at SS with the project's own
  constraints, which gave the slack at ``cur_ready`` with and without
  reconvergence credit (section 3).
- ``make final``, which redid the power recovery, the finishing stage
  and the GDS. The DEF has the sha256 90f0d71e.
- ``make handoff`` and ``make check-handoff``, the latter with the
  slacks of the sign-off run below.
- ``signoff run signoff/ime.toml --only slack,electrical``, which gave
  PASS for both groups.
- ``scripts/port_slacks.tcl`` on the handed-off netlist and SPEF, with
  the standalone constraints and with ``constraints/func.sdc``, at SS
  and at FF (section 4).

2. Output arcs of the timing views
==================================

The earliest path to both outputs starts at the AXI reset synchronizer,
a register on ``axi_clk``, and passes the AND gate that holds either
ready low during a reset (``rtl/ime.v``). The other paths to them start
on ``clk``. ``axi_clk`` is generated from ``clk`` behind its clock gate
and rises with it. The view writer relates both clocks to the block's
``clk`` pin, but it keeps only one set of clock-to-output arcs for each
output and pin, and that set holds the paths of one clock. For
``cur_ready`` and ``ref_ready`` it held those of ``clk``, whose earliest
arrival is later. Outputs reached from one clock alone, all the
``s_axi_*`` outputs among them, were right.

A view written from a copy of the constraints in which ``axi_clk`` is
not declared, so that its registers are timed on ``clk`` through the
gate, agreed with the netlist at every port of all three corners. Its
``minimum_period`` arc at SS, however, read 955.6 ps where the first view
gave 873.6 ps, because the paths between the ``axi_clk`` registers then
count as single-cycle paths. Only the output arcs of such a view are
therefore taken.

Each corner's session in ``flow/handoff.tcl`` now writes the view, then
deletes every generated clock that rises with its master and writes a
second model. ``scripts/handoff_view_arcs.py`` puts the clock-to-output
arcs of the second model in place of those of the first and keeps every
other arc, the setup, hold, pulse width, period and clock tree arcs
among them. On the layout of this run it changed these outputs::

    handoff view arcs: 190 outputs, 1 changed, largest 16.28 ps on cur_ready, 0 templates added
    handoff view arcs: 190 outputs, 2 changed, largest 10.05 ps on cur_ready, 0 templates added
    handoff view arcs: 190 outputs, 2 changed, largest 5.45 ps on cur_ready, 0 templates added

The lines are those of SS, TT and FF. The read-back of ``make handoff``
then gave::

    worst   ss      arrival 0.9     nbr_in_ready late
    ports   ss      567     0       2.0
    worst   tt      arrival 0.4     nbr_in_ready late
    ports   tt      567     0       2.0
    worst   ff      arrival 0.4     nbr_in_ready late
    ports   ff      567     0       2.0

No port differs by more than 0.9 ps from the netlist, and no slack by
more than 0.1 ps. The earliest output times are now those of the
netlist.

The earliest output times of the two outputs are given below, for the
netlist of this run and as the views of run 103 were off the netlist of
their layout. Each view of this run agrees with its netlist within the
worst difference of its corner.

======================  ======  ==============  ===============  ============
Output                  Corner  Netlist (ps)    Run 103 view     This view
======================  ======  ==============  ===============  ============
``cur_ready``           SS      460.8           29.4 ps late     within 0.9
``cur_ready``           TT      340.9           17.5 ps late     within 0.4
``cur_ready``           FF      268.1           6.8 ps late      within 0.4
``ref_ready``           SS      411.0           within 2         within 0.9
``ref_ready``           TT      304.2           4.4 ps late      within 0.4
``ref_ready``           FF      243.3           6.0 ps late      within 0.4
======================  ======  ==============  ===============  ============

The earliest time of ``cur_ready`` at FF is 4.2 ps earlier than on the
release 1.1 layout, because the power recovery of this run sent cells on
its paths back to their routed flavour (section 3).

3. Output slack without reconvergence credit
============================================

The standalone constraints hold each port budget as a number, which
shares no clock path with the block and so earns no reconvergence
credit. The project's own constraints count from a reference pin inside
the block, and the timer credits back the common part of its clock path
and the launching register's. The same session at SS read, on the
release 1.1 layout::

    cur_ready with credit       20.4 ps
    cur_ready without credit    10.0 ps

The figure without the credit is that of the standalone constraints in
run 103. The power recovery had judged the outputs with the credit, so
it spent their slack down to its margin with the credit and 10 ps below
it without.

The recovery now sends back, after each band and at its end, the
swapped cells on every path to an output whose slack without the credit
lies under the setup floor. The floor is the same as for every other
path, 20 ps or the routed worst where that is lower (15.3 ps here). On
this layout it sent back 8 cells, all in the 50 ps band::

    power recovery: band   50 ps,   2946 swapped,   316 back for setup,    8 for the outputs, worst setup 15.3 ps

``make check-handoff`` then read::

    view ff: 567 ports, 0 figures beyond 2.0 ps
    view ss: 567 ports, 0 figures beyond 2.0 ps
    view tt: 567 ports, 0 figures beyond 2.0 ps
    worst setup     15.3 ps, sign-off     17.8 ps, difference   -2.5 ps (at most 5.0): pass
    worst hold       8.0 ps, sign-off      7.4 ps, difference   +0.6 ps (at most 5.0): pass

The slacks by mode and corner are given below, against run 103.

======  ======  ===========  ===========  ==========  ==========
Mode    Corner  Setup (ps)   Run 103      Hold (ps)   Run 103
======  ======  ===========  ===========  ==========  ==========
func    SS      +15.3        +10.0        +25.4       +25.4
func    TT      +133.6       +120.0       +14.6       +14.6
func    FF      +186.7       +178.5       +8.0        +8.0
shift   SS      +817.9       +817.9       +25.4       +25.4
shift   TT      +841.1       +841.1       +14.6       +14.6
shift   FF      +852.3       +852.3       +8.0        +8.0
======  ======  ===========  ===========  ==========  ==========

Sign-off's slack group gave +17.8 ps of setup at SS and +7.4 ps of hold
at FF, the figures of run 101 to 0.1 ps, and its electrical group passed.

4. Port slacks
==============

``scripts/port_slacks.tcl`` gives the worst setup and hold slack of each
interface. Under the standalone constraints the handed-off netlist and
SPEF give the figures below, setup at SS and hold at FF.

====================================  ===========  ===========  ==========
Ports                                 Setup, SS    Run 103      Hold, FF
====================================  ===========  ===========  ==========
``ref_*``                             33.6 ps      12.2 ps      20.9 ps
``nbr_in_*``                          26.2 ps      26.2 ps      13.8 ps
``cur_*``                             29.7 ps      10.0 ps      16.5 ps
``res_*``                             39.2 ps      39.2 ps      25.5 ps
``nbr_out_*``                         26.9 ps      26.9 ps      19.8 ps
``s_axi_*`` except ``s_axi_aresetn``  142.4 ps     142.4 ps     16.4 ps
``axi_phase``                         260.9 ps     260.9 ps     51.0 ps
``scan_in``, ``scan_out``             174.1 ps     174.1 ps     17.4 ps
====================================  ===========  ===========  ==========

The worst port of ``ref_*`` is now ``ref_valid`` and that of ``cur_*``
is ``cur_ready``. The hold slacks are those of run 103. With
``constraints/func.sdc`` the worst setup at SS of ``cur_*`` is 40.1 ps,
and the input slacks are the same as under the standalone constraints.

5. Not checked
==============

This run ran no DRC, LVS, antenna, power or drop check of sign-off.
Those ran in the whole sign-off of the same flow from a clean checkout
(run 106). The first view of section 2 came from a session that read a
hand-edited copy of the constraints, and it served only to find the
cause.
