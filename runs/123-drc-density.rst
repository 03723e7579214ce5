.. ----------------------------------------------------------------------
.. 123-drc-density.rst
.. Cause of the DRC rise of release 2.0 against release 1.2
.. ----------------------------------------------------------------------

=====================================================
123 DRC markers of release 2.0 against release 1.2
=====================================================

1. Run
======

The DRC criterion of run 109 fails on release 2.0 (run 120), because
three router rules rose outside the kit's cells on the 82 windows that
both sign-off runs drew. The markers of both runs were placed on those
windows as ``scripts/drc_cells.py`` places them, with the same totals,
and each marker was traced in the finished DEFs to the shapes and nets
that form it. No layout was run.

2. Counts
=========

The sums over the 82 windows are listed below. Wire length is the
routed signal centreline inside a window, a landing is a VIA34 or VIA45
pad or a router patch on M4, and utilization counts logic cells only.

=================================  ========  ========  =======
Figure                             1.2       2.0       Change
=================================  ========  ========  =======
M4.S.5 markers                     1,530     1,647     +7.6%
M5.S.5 markers                     499       523       +4.8%
V5.M6.AUX.2 markers                14,869    15,022    +1.0%
M4 signal wire (um)                61,244    59,290    -3.2%
M5 signal wire (um)                33,909    30,560    -9.9%
M4 landings                        56,913    58,471    +2.7%
M4 minimum area patches            2,871     3,313     +15.4%
Routed V5 cuts (VIA56)             9,470     9,641     +1.8%
Power V5 cuts                      5,347     5,347     0
Cells wholly inside                25,410    27,418    +7.9%
Mean utilization                   0.547     0.571
=================================  ========  ========  =======

3. Cause
========

Every end of an M4.S.5 or M5.S.5 marker is a via landing pad or a
router patch, never a bare wire end. The M4 pad of VIA34 is 40 nm long
and that of VIA45 46 nm, against the rule's 44 nm run, and 874 of the
1,647 markers of release 2.0 are slivers under 4 nm. Over both layouts
the M4.S.5 count of a window follows its M4 landings (correlation 0.88)
more than its M4 wire (0.52), and the change per window follows the
change in landings (0.76) and in cells (0.62). The largest rises are in
windows that release 2.0 fills more densely, for example window 17,8
(283 to 418 cells, utilization 0.45 to 0.65, M4.S.5 8 to 62). Within
one utilization band the markers per landing do not rise consistently
(27.9 and 25.0 per 1,000 at 0.5 to 0.6, 27.6 and 29.2 at 0.6 to 0.7).

The nets that only release 2.0 has account for little of it. Port
register nets hold 10 of the 117 added M4.S.5 markers and 4 of the 24
added M5.S.5 markers, and the spare cells' tie nets none. Clock nets
lost markers (150 to 130 on M4).

V5.M6.AUX.2 asks that a V5 cut line up with an M6 edge across the M6
direction, which neither the routed VIA56 nor the power via does, so
every V5 cut is a marker. Its rise of 153 is the rise of routed VIA56
cuts (+154).

4. Result
=========

The rise comes from the denser placement of the new netlist in the same
outline (79,062 synthesized cells against release 1.2's netlist), which
puts more via landings into each window. The via definitions, the DEF
VIAS section and the clock rule are the same in both layouts, and the
technology LEF gives the router no rule that matches the 44 nm run, so
no router or flow setting was found that acts on these markers. No
layout attempt was therefore made. The criterion of run 109, which
forbids any rise per rule outside the cells, stays as written and
fails, and the item stays in ``signoff/pending``. The sign-off DRC
check, which allows no class of error beyond a stock block's, passes.

The 12 spare DFFHQNx1 flops and one AO211x2 carry markers of their own
cells (LIG.S.4-5, V1.S.4 and GATE.ACTIVE.S.4), one per instance. Release
1.2 has no instance of these cells wholly inside its windows, so the
criterion counts them as a rise.

5. Not checked
==============

Shapes were rebuilt from the DEF and the technology LEF, not read from
the window GDS. The comparison by utilization band rests on a few
windows per band. The tracing scripts were written for this analysis
only and are not kept in the repository.
