.. ----------------------------------------------------------------------
.. 020-bus-regions.rst
.. Bus stations held to their regions at placement
.. ----------------------------------------------------------------------

======================================
020 Bus stations held at placement
======================================

1. Run
======

``make place`` and ``make final`` took the 75,295-cell netlist to the
finished layout of commit 2e0108c, and ``make check-bus`` judged it
against the bus plan of the same commit. The layout before is that of
run 009 (commit f744042), built again at commit 97907ae with the same
timing, area and routing figures.

2. Findings
===========

Before this run no placement region held a bus station, and 6 of the 9
stations had registers outside the region of the plan. One of those
regions was itself wrong. Cost selection was planned in the strip east
of the array, which is 21.2 um wide and half filled by the statistics
bank, while the select inputs of the layout stood just east of the
column accumulators in the east half of the array. The plan was revised
first (commit 2c72647), and against the revised region the select
inputs had 762 of 800 inside.

Regions holding only the station registers could not be placed. The
layout tool closes every region that holds cells to all other cells,
whatever the region type, and the cells left outside did not fit::

    [ERROR GPL-0301] Utilization 127.605 % exceeds 100% in region top-level.

A second global placement with each region also holding the cells that
the first one had put in its box ran, but it moved cells by a median of
4 to 12 um, depending on the region, and raised the placed wire length
from 568,354 to 631,742 um (11%).

3. Fixes
========

- The regions are set after the free global placement, 4 um inside the
  plan, and each takes every cell that stands in its box. One
  legalization then moves the station registers in, which added 3% to
  the wire length, about what legalization adds anyway.
- After repair at detailed placement, cells other than station registers
  join the region that they stand in. In a first try they kept their
  first group, legalization pulled cells that repair had moved back by up
  to 90.8 um, and the placed slack came out at +26.0 ps.
- The regions are removed at the end of detailed placement, since the
  tree and the later repairs add cells that join no group.

Detailed placement now reports every station in its region::

    station        region           registers    inside    worst um
    window_beat    window_column          128       128        0.00
    current_ports  current_channel         16        16        0.00
    select_inputs  cost_selection         800       800        0.00

The sign-off slack check alone (``--only slack``) passed on the
finished layout::

    PASS  slack        42 of 42 items passed, 741 s
    figures: period_ns=0.88889 setup_slack_ns=0.028226 hold_slack_ns=0.010111

The figures of the finished layout before and after are compared below.
Setup is at SS and hold at FF on extracted wires, from the finish stage
and from the sign-off slack check (run 009 for the figures before). The
clock figures come from ``make check-clock``, and the station figures
before are judged against the revised cost selection region.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
Stations in their regions        3 of 9          9 of 9
Station registers inside         5,144 of 5,446  5,446 of 5,446
Placed setup slack               +50.3 ps        +51.2 ps
Setup slack, SS                  +27.1 ps        +21.8 ps
Hold slack, FF                   +10.8 ps        +10.1 ps
Sign-off setup slack, SS         +30.4 ps        +28.2 ps
Sign-off hold slack, FF          +10.5 ps        +10.1 ps
``clk`` insertion, SS            234 to 312 ps   236 to 308 ps
``clk`` skew, SS                 78.6 ps         72.2 ps
``clk`` skew, FF                 50.0 ps         41.9 ps
Clock buffers                    350             517
Global route overflow            0               0
Router DRC count                 0               0
Routed wire length               674,881 um      686,485 um
Standard cells, placed           79,784          79,753
Standard cells, finished         86,477          87,621
Area (cells and SRAMs)           21,834 um2      21,849 um2
===============================  ==============  ==============

The worst setup path is no longer a bus stage. It runs from
``u_current_buffer/difference[1][1]`` to ``product[1][18]`` at the
east end of the multiplier strip, and it lost its margin
on the clock, not on the wires. Its data arrive 2.5 ps sooner than
before, but the launch clock comes 8.0 ps later and the capture clock
4.0 ps later, and the two clock paths part earlier in the new tree,
which cuts the common-path credit from 26.6 to 16.4 ps. The path went
from +35.1 to +21.8 ps. B7 into the lanes went from +27.1 to +25.0 ps
and B8 from +54.7 to +39.7 ps. The worst B8 path now runs from
``columns[13].u_column/sad_comp[0]`` to ``comp_scaled[250]``, whose
registers did not move. It had +62.6 ps before, and lost 17.5 ps in the
gain product between them and 7.7 ps on a later launch clock.

The finished layout has 1,144 more cells than before, mostly from the
tree stage, which built 167 more clock buffers and 662 more hold
buffers. The floorplan and scan checks (18 of 18), the clock check and
the equivalence proof of the placed netlist passed again.

4. Bad inputs
=============

The bus check was seen to fail on the two bad inputs below, given to the
finished layout of this run.

==========================================  ==========================================
Bad input                                   Result
==========================================  ==========================================
Copy of ``flow/bus_regions.tcl`` with the   select_inputs 713 of 800 inside, 6.32 um,
cost selection region moved 10 um east      check fails
(``BUS_REGIONS=``)
Every region shrunk by 4.5 um               all nine stations miss, up to 2.23 um
(``BUS_SHRINK_UM=4.5``)
==========================================  ==========================================

5. Not checked
==============

The check leaves the layers and repeaters of the plan, the port places
and hold unchecked. Why the tree builder made 167 more clock buffers
for the same registers was not traced. Only one placement of each kind
was compared, so the spread between placement seeds was not measured.
The sign-off command ran its slack check only, so its port skew check,
which failed on run 009, was not judged again.
