.. ----------------------------------------------------------------------
.. 096-route-overflow.rst
.. Overflow of the global routes ahead of detailed routing
.. ----------------------------------------------------------------------

==========================================
096 Overflow ahead of detailed routing
==========================================

1. Run
======

The layout of release 1.0 (commit 3ab9f81) was read back from its stage
databases. The final route of the global route stage and the guide route
of the detailed route stage were repeated in sessions on those databases,
with a congestion report after every rip-up round
(``-congestion_report_iter_step 1``), and the capacity and usage of every
gcell were read from the routing grid of the database. Both repeats gave
the same counts, round by round, as the stage logs. Two placement trials
(a and b) were each taken through ``make final``, and ``make final`` then
built the block with the flow of commit 15c78a0.

2. Findings
===========

2.1 Overflow left by the routes
-------------------------------

The figure of 4 tracks on 4 gcell edges in the run table is the overflow
after the fifth of six rip-up rounds of the final route of the global
route stage. The sixth round cleared it, and the router prints no count
for a round that ends with none. The final congestion table of that
route reads 0 on every layer, no gcell of the routing grid holds more
usage than capacity, and the same route run without congestion allowance
on the stage database passes. The guide route of the detailed route
stage ends the same way, so detailed routing of release 1.0 started on
guides without overflow. The figures of 1 to 4 tracks of the earlier
runs since run 013 were not measured again.

The counts of both routes of release 1.0 are listed below, in tracks.

========================  ==================  ==================
Point of the route        Final route,        Guide route,
                          global route stage  detailed route stage
========================  ==================  ==================
First routes              46,063              46,004
After the first repair    758                 887
After round 1             220                 190
After round 2             77                  75
After round 3             35                  34
After round 4             14                  14
After round 5             4                   5
After round 6             0                   0
========================  ==================  ==================

2.2 The four edges
------------------

The congestion report after round 5 of the final route lists the four
edges below. Each is one track over in the two-dimensional count of the
horizontal layers (M2, M4 and M6)::

    violation type: Horizontal congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (152.1900, 122.5500) - (152.7600, 123.1200) on Layer -

========================  ==================
Gcell (um)                Capacity, usage
========================  ==================
152.19, 122.55            10, 11
152.19, 124.83            12, 13
151.62, 132.24            15, 16
151.62, 134.52            17, 16
========================  ==================

The report gives the fourth with one track of congestion although its
usage stands under its capacity. All four lie in the current channel,
4.2 to 5.4 um west of the pin edge of the east current macro
(``u_current_buffer/u_bank1``, pins on M4 at x = 156.98 um). After round
4, 10 of the 12 edges of the final route and all 12 of the guide route
lie in x = 151.6 to 152.8 um, and the other two over the east window
macro of slot 3 (x = 33.1 to 34.2 um, y = 69.0 um). The first rounds
also crowd the window column at the pins of the east window macros.

The following lie in those gcells:

- The stack column under the VSS M9 strap (x = 152.0 to 153.2 um), with
  a stack of each net on every rail and their pads on M3 to M7. The
  routing grid reads M6 as full at every stack column of the core (9 of
  9 tracks, against 1 to 4 used beside it), and M4 at up to 12 of 12.
  A global route therefore crosses a stack column on M2 and M4 alone.
  Detailed routing crossed the same column with 94 M6 wires between
  y = 116 and 164 um, against 189 at x = 151.0 um, where no stack
  stands.
- The east edge of the current channel station box (x = 152.98 um, 4 um
  inside the channel). Legalization packed 91 beat and 14 port registers
  against it, in the column x = 151 to 152 um, against 4 to 27 in every
  other 1 um column of the channel.
- Hold buffers on the write data and scan paths of those registers:
  99 to 164 in each 1 um column from x = 152 to 156 um, against 26 to
  70 over the rest of the channel, and 764 of the 5,747 hold buffers of
  the stage in x = 148 to 157 um.
- Every write and read data net of the east macro, which crosses these
  columns to reach its pin.

In the gcell columns at x = 151.62 and 152.19 um (y = 120 to 143 um) the
guide route uses 94 to 95% of M2 and 96 to 100% of M4, and M6 reads
full, against 64% of M2, 67% of M4 and 54% of M6 at x = 140 to 150 um.
The cause is the last stack column in front of the pin edge, where the
most horizontal wires must cross, taking M6 and part of M4 away from the
global route, with M2 taken by the pins of the packed registers and hold
buffers.

The guide route was repeated once more in a session on the same
database with the 1,038 grid shapes on M3 to M7 of that column
(x = 151.5 to 153.5 um over the height of the macro) deleted. It ended
after 4 rounds instead of 6, with 6 tracks left after round 3 instead of
34, and none of them in the current channel east of x = 150 um (five in
the window column, one at x = 149.34 um). The counts of this session and
of a second one, which deleted the stacks of one net only, are listed
below, in tracks.

========================  ==========  ==============  ==============
Point of the route        As built    Column without  Column without
                                      stacks          VDD stacks
========================  ==========  ==============  ==============
First routes              46,004      45,695          45,741
After the first repair    887         574             567
After round 1             190         144             129
After round 2             75          23              29
After round 3             34          6               6
After round 4             14          0               0
========================  ==========  ==============  ==============

With only the VDD stacks of that column deleted (522 shapes, the stacks
up to the VDD M8 straps), the route also ended after 4 rounds, but five
of its last six edges moved to the next stack column west, under the VDD
strap (x = 149.34 um, y = 115.7 to 125.4 um), and one to the column
after it (x = 147.06 um). Each stack column in front of the pin edge is
therefore a barrier of its own, and a grid that relieves only the last
one moves the crowding 2.7 um west.

3. Trials
=========

The two trials below changed the station boxes, so that legalization
would leave the registers where global placement put them. Both kept
the flow of commit 15c78a0 otherwise.

- Trial a: no margin on any station box (``bus_region_margin`` 0).
- Trial b: no margin on the sides of the window column and the current
  channel that face macro pins, 4 um elsewhere.

The figures of the finished layouts are compared below. Slacks are the
flow's, at SS for setup and at FF for hold, on extracted wires, and
those of release 1.0 are the ones of run 060 (commit 3b39928). The
overflow of the first routes is in tracks.

=============================  ==========  ==========  ==========
Figure                         Release     Trial a     Trial b
=============================  ==========  ==========  ==========
Placed setup slack             +59.7 ps    +50.0 ps    +56.6 ps
Final route, first routes      46,063      33,046      48,132
Final route, rounds            6           5           4
Guide route, first routes      46,004      33,035      48,133
Guide route, rounds            6           4           5
Overflow left by either route  0           0           0
Router violations, first pass  9,251       9,349       10,695
Router violations, end         0           0           0
Setup, SS                      +41.1 ps    +29.5 ps    +36.9 ps
Hold, FF                       +10.5 ps    +11.0 ps    +10.0 ps
=============================  ==========  ==========  ==========

Trial a removed the packing at every box edge and cut the overflow of
the first routes by 28%, but lost 11.6 ps of setup on a path of the cost
selection (``gain[2]`` to ``comp_scaled[157]``) whose launch clock
arrives 42 ps after its capture clock. Trial b spread the current beat
registers over x = 151 to 155 um (at most 33 in a 1 um column), but
hold repair then put 1,344 hold buffers in x = 148 to 157 um, and the
last edges of its guide route lay in the same gcell columns
(x = 151.62 um, y = 123.1 and 140.8 um). A density limit of 40% in front
of the east macro pins (x = 150.5 to 156.98 um), set in a session on the
global route database and legalized, moved the cells out against its
west edge and raised the overflow after round 5 to 13 tracks. None of
the three was kept.

4. Fix
======

The final route of the global route stage and the guide route of the
detailed route stage now run without congestion allowance, and each
writes its own congestion report when it fails
(``congestion_final.rpt`` and ``congestion_guides.rpt`` in
``build/route/reports``). Only the first route, which timing repair
follows, still accepts overflow. By the router's own description, the
incremental routes of the repair on routed wires then fail on overflow
as well, which was not tried.

Since both routes of release 1.0 end without overflow, the flow builds
the same layout. The final DEF, netlist and SPEF are byte for byte those
of release 1.0.

The cause itself lies in the power grid (``flow/power.tcl``), which is
not changed here. A grid with fewer stacks frees M6 and M4 at every
column, and fewer hold buffers free M2 in front of the pins, so both act
on the cause directly. The stack columns that stand within about 10 um
of a macro pin edge matter most, because every net of that macro
crosses them, and relieving one of them alone moves the crowding to the
next. The guard holds for any placement and any grid, because a
route that still ends with overflow stops the stage before detailed
routing.

5. Results
==========

The figures before and after are listed below. Slacks are those of the
sign-off slack check (``signoff run signoff/ime.toml --only
slack,electrical``), for release 1.0 from run 061, and both checks
passed on the layout of commit 15c78a0::

    PASS  electrical   13 of 13 items passed, 836 s
    PASS  slack        42 of 42 items passed, 838 s
    figures: period_ns=0.88889 setup_slack_ns=0.044254 hold_slack_ns=0.009801

=================================  ===============  ===============
Figure                             Release 1.0      Commit 15c78a0
=================================  ===============  ===============
Overflow left by the final route   0                0
Overflow left by the guide route   0                0
Stage fails on overflow            no               yes
Router violations                  0                0
Setup slack, SS                    +44.3 ps         +44.3 ps
Hold slack, FF                     +9.8 ps          +9.8 ps
=================================  ===============  ===============

6. Bad input
============

The detailed route stage was run as the make rule runs it, but with a
scratch copy of the flow whose settings route signals on M2 to M4 and
clocks on M3 to M4, on the global route database of this run. Its guide
route ended with 13,192 tracks of overflow, and the stage stopped with
exit code 1 after 53 s, before detailed routing began and without
writing a database. The congestion report listed 7,975 gcells::

    M2             1223708        343947           28.11%             5 /  0 / 2569
    M3             1439799        600360           41.70%             0 / 16 / 7926
    M4             1116867        453223           40.58%             4 /  0 / 2697
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The global route stage, run the same way from the clock tree database,
went through its first route with 10,811 tracks of overflow (7,081
gcells in ``congestion.rpt``) and the repair, and then stopped on its
final route with 20,101 tracks left, exit code 1 after 3.2 minutes, no
database written and 10,681 gcells in ``congestion_final.rpt``.

7. Not checked
==============

The cause was not removed in this run, because it lies in the grid. The
column without stacks was a session only, and its static drop and the
routing of the whole block were not checked. The global routes were
judged by the router's own grid, and the detailed router's use of the
stack columns was counted on one column only. The placement trials were
not signed off, and the spread of their slack over placement seeds was
not measured. No picture was kept, because the M9 straps hide the cells
in the picture of the area.
