.. ----------------------------------------------------------------------
.. 030-m8-power-grid.rst
.. Supply straps on M8 and their static drop
.. ----------------------------------------------------------------------

=================================
030 Supply straps on M8
=================================

1. Run
======

The grid of ``flow/power.tcl`` gained M8 straps of both nets, and the
block was taken to the end with ``make final PNR_THREADS=4`` (commit
fee1939). The sign-off power and drop checks ran on the finished layout
of run 009 (commit f744042) and on the new one, with the workload's
activity, and the grid, routing, DRC and slack checks ran on the new one:

- ``signoff run signoff/ime.toml --only power,ir -D final=...``
- ``signoff run signoff/ime.toml --only power,ir,grid,routing -D final=...``
- ``signoff run signoff/ime.toml --only drc -D final=...``
- ``signoff run signoff/ime.toml --only slack -D final=...``

2. Findings
===========

M8 runs parallel to the M1 and M2 rails (0.27 um apart, VDD and VSS in
turn) and to the SRAM supply stripes on M4 (0.384 um apart). A first
trial gave the core grid M8 stripes of 0.144 um centred on every rail.
The grid generator treats any grid shape on an intermediate layer as an
obstruction, so it removed every M2 to M9 stack beneath a strap of the
same net and then gave up on the rails::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (259.5240, 163.6290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

With an added M2 to M8 connection, its failed-via report listed 22,642
obstructed M2 to M9 stacks and 1,631 M2 to M8 vias removed again, and
the power grid check found 833 VDD parts cut off from the straps. The
generator cannot join two parallel layers either. The same obstruction
is the likely cause of the rail sections that the trial of run 001 lost
in the current bank channel.

3. Fix
======

The power stage now draws the M8 straps itself once the grid is built.
Each M2 rail and each SRAM stripe gets an M8 strap of its own net, 0.144
um wide and as long as the rail or stripe, which merges with the M8 pads
of the stacks already there. The other net's stacks lie 0.27 um (rails)
or 0.384 um (stripes) away, so every strap clears them by 0.178 um at
least, and two neighbouring straps stand 0.126 um apart.

Each rail and stripe then gets a second stack up to its strap under
every M9 strap of the other net. The stacks copy the grid generator's own
stack of that layer and stand at the x of the other net's stacks in the
same column, whose vertical tracks those already block. A rail is then
fed every 2.7 um instead of every 5.4 um. The counts of the finished
layout are listed below.

=====  ==================  ==================
Net    Straps (rails,      New stacks (rails,
       stripes)            stripes)
=====  ==================  ==================
VDD    820, 568            10,589, 1,956
VSS    817, 568            10,262, 1,578
=====  ==================  ==================

The first full run left 110 minimum-step markers of the router on M8, all
at x = 230.458 um, the east edge of the west statistics macro. There an
SRAM stack pad, cut to the stripe, overhung the end of the strap by 23
nm. A strap now reaches over any pad of its net that overhangs its ends,
and the next run had no marker.

4. Results
==========

The figures of the finished layout before and after are compared below.
Drop, power, slack, grid, routing and DRC are sign-off's. The flow's
timing and overflow come from its stage reports, and the skew from
``make check-clock``.

============================  ===================  ===================
Figure                        Before (run 009,     After (commit
                              commit f744042)      fee1939)
============================  ===================  ===================
Static drop, VDD              1.91% (13.3 mV)      1.06% (7.4 mV)
Static drop, VSS              0.90% (6.3 mV)       0.98% (6.85 mV)
Power (workload)              131.3 mW             131.35 mW
Flow's drop estimate, VDD     4.32%                2.38%
Flow's drop estimate, VSS     4.30%                2.70%
Global route overflow         0                    0
Global route usage            16.46%               16.95%
M6 global route resource      1,019,738            862,783
Router violations             0                    0
Setup at SS (sign-off)        +30.4 ps             +24.2 ps
Hold at FF (sign-off)         +10.5 ps             +9.4 ps
Setup at SS (flow)            +27.1 ps             +16.9 ps
Hold at FF (flow)             +10.8 ps             +10.1 ps
``clk`` skew, SS              78.6 ps              53.1 ps
Grid and routing checks       pass                 pass
DRC markers judged            0                    0
============================  ===================  ===================

Both worst points lie at the west end of the rows between the first two
window slots::

    drop/VDD pass 1.0569 % (at most 3), 7.4 mV at input6119 (2.754, 139.05)
    drop/VSS pass 0.97843 % (at most 3), 6.85 mV at input6126 (2.43, 138.78)

The strap phase that the window channel sets leaves the first 4.6 um of
the core without an M9 strap (the first VSS strap is centred at 6.815 um
and the first VDD strap at 9.515 um). The VDD rails there ran 7.35 um
from their end to the first stack, and the new VDD stacks under the VSS
strap cut that to 4.65 um. The VSS rails still run 4.5 um from their
end to the first stack at 6.815 um, which the new stacks do not change,
and their drop rose by 0.55 mV with the moved placement.

The new stacks took 15% of the M6 resource and 6% of M4, and the placer
and the repair steps then made a different layout. Setup at SS fell by
6.2 ps at sign-off and by 10.2 ps in the flow, whose worst path is now
in the cost selection (``comp_cost[192]`` to ``comp_group_cost[39]``),
where the launch clock arrives 42.6 ps after the capture clock. A trial with M8 straps laid only
under the M9 straps, and no new stacks, gave the same placement and
global route as run 009 (placed slack +50.3 ps), so the change comes from
the stacks and not from M8 itself. That trial adds no path that M9 lacks,
because sign-off feeds every M9 strap, and it was not kept.

5. Stacks at the west rail ends
===============================

Commit 9850fd3 gave each rail end more than 4 um from its first stack one
more stack halfway, which the 36 VDD and 43 VSS rail ends at the west
core edge (4.655 um) and three VSS ends at the east edge met. The
finished layout is compared below with the one of commit fee1939.

============================  ===================  ===================
Figure                        Commit fee1939       Commit 9850fd3
============================  ===================  ===================
Static drop, VDD              1.06% (7.4 mV)       0.44% (3.11 mV)
Static drop, VSS              0.98% (6.85 mV)      0.44% (3.06 mV)
Setup at SS (sign-off)        +24.2 ps             +16.8 ps
Hold at FF (sign-off)         +9.4 ps              +9.1 ps
``clk`` skew, SS              53.1 ps              80.1 ps
Grid and routing checks       pass                 pass
DRC markers judged            0                    0
============================  ===================  ===================

The worst VSS point moved to a clock buffer of the current bank
(``clkbuf_3_1_0_clk`` at 155.358, 133.92 um). The new placement gave a
clock tree whose skew at SS misses the 80 ps of ``make check-clock``::

    clk        slow     10745     232.7     312.8     350.0      80.1      80.0  FAIL

The clock stage is not part of this change, and run 009 already stood at
78.6 ps, so the miss comes from the tree builder on a new placement.
Commit e4e297d took the end stacks back, and the grid as built is that of
commit fee1939.

6. Not checked
==============

The DRC deck ran on 92 of the die's 459 windows. Every pair of M8 straps
breaks the deck's M8.S.8 (1 um beside any M8 edge of 1 um or more), which
sign-off counts among the rules that stock blocks break and does not
judge. Its stock markers went from 111,774 in 17 rules to 174,287 in 16,
771 of them M8.S.8. M8.W.2, which the 40 nm M8 pads of every stack broke
when the deck ran on a 43 x 12 um clip of the old layout, no longer
appears.

The sign-off clock check, whose port register skew stands on the pending
list, was not run on the new layout. Sign-off feeds each net over its 47
M9 straps, so the gain of the M8 straps for a feed from bumps
(``power.sources``) is not measured. Current
density is not judged, and the SRAM power is the estimate of the
specification.
