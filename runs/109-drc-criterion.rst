.. ----------------------------------------------------------------------
.. 109-drc-criterion.rst
.. DRC markers judged outside and per instance of the kit's cells
.. ----------------------------------------------------------------------

=====================================================
109 DRC markers outside and inside the kit's cells
=====================================================

1. Run
======

Run 105 found that the markers of LIG.S.4-5 and M1.S.2 on the windows
that two layouts share follow the number of scan flops that the windows
cover, so a plain count per rule rises with the placement alone. The
DRC is therefore judged by rule on the shared windows as follows:

- the markers outside the kit's cells must not rise, and
- for each cell of the kit, the markers inside its instances divided by
  its instances wholly inside the windows must not rise.

``scripts/drc_cells.py`` now judges a new layout against a base one by
these two rules for every rule of the deck, prints a table, and exits
with status 1 when either rises. ``make check-drc-cells`` runs it on
two sign-off output folders and their finished DEFs. Release 1.1 (the
sign-off DRC of run 106) was judged against release 1.0 (run 064) with
the command below, at commit 5c0f6f1. It took under a minute on one
core::

    make check-drc-cells DRC_BASE=/var/cache/ime/rel-build/so_release \
        DRC_BASE_DEF=/var/cache/ime/rel-build/final/ime.def \
        DRC_NEW=/var/cache/ime/r12-clean/signoff/ime \
        DRC_NEW_DEF=/var/cache/ime/r12-clean/final/ime.def

2. Counting
===========

A marker is a cell's own when it lies inside the instance's outline and
the cell's layout draws every layer that its rule names. The layers come
from the deck's layer table (``drc/deck.drc``) and the kit's cell GDS
files. A via or wire rule of the router (M4.S.5 or V2.M3.AUX.2, for
example) thus counts outside the cells even where its marker lies over
one. The LVT, SLVT and RVT flavours of a cell are counted as one cell,
because their 212 layouts differ only in the threshold layers 97 and 98,
and the power recovery of release 1.1 moved many cells to RVT.

The windows are the squares of the sign-off grid, which cuts the die of
261.684 x 165.780 um into 27 x 17 windows of 9.692 x 9.752 um. A marker
counts on a window that it touches, as sign-off counts it. Run 105 took
10 um squares centred on each window's V1 shapes instead, which reach
past the true window by up to 4.9 um. In each release, 24 SDFHx1 flops
lay wholly inside those squares but across the true window's edge, and
none of them carried an M1.S.2 marker. On those squares release 1.0 had
3,300 markers in 3,324 flops and release 1.1 had 3,301 in 3,325, a rise
of 2 in a million per flop. On the true squares every flop wholly
inside carries its marker.

Markers inside a cell that crosses a window's edge are listed and not
judged, because that instance is not wholly in the window. A cell that
holds markers in the new windows and has no instance in the base ones
counts as a rise.

3. Result
=========

Release 1.1 holds the criterion against release 1.0, and the script
ended with ``drc cells: PASS, no figure rose over 16 rules``
(runs/excerpts/109-drc-cells.txt). Every rule fell or stayed outside the
cells, and every cell carries the same markers per instance in both
releases, as listed below for the rules that the cells' own layers
break.

============  ===========  ===========  =========  ===========  =========  ========
Rule          Cell         Markers 1.0  Cells 1.0  Markers 1.1  Cells 1.1  Per cell
============  ===========  ===========  =========  ===========  =========  ========
LIG.LISD.S.7  TIEHIx1      8            2          4            1          4
LIG.LISD.S.7  TIELOx1      8            2          12           3          4
LIG.S.4-5     SDFHx1       3,119        3,119      3,126        3,126      1
LIG.S.4-5     SDFHx2       95           95         102          102        1
LIG.S.4-5     SDFHx3       11           11         12           12         1
LIG.SDT.S.8   DFFASRHQNx1  3            3          2            2          1
M1.S.2        SDFHx1       3,119        3,119      3,126        3,126      1
M1.S.2        SDFHx2       190          95         204          102        2
M1.S.2        SDFHx3       22           11         24           12         2
V0.S.1        DFFASRHQNx1  3            3          2            2          1
V0.S.1        TIEHIx1      2            2          1            1          1
V0.S.1        TIELOx1      2            2          3            3          1
V1.S.4        DFFASRHQNx1  6            3          4            2          2
============  ===========  ===========  =========  ===========  =========  ========

Outside the cells the markers fell from 166,532 to 88,702, and no rule
rose. None of the cell rules has a marker outside the cells in either
release. In cells across a window's edge, LIG.S.4-5 went from 558 to
552 markers and M1.S.2 from 568 to 550.

4. Bad inputs
=============

``make check-drc-cells`` was seen to fail on the inputs below, and to
pass on release 1.1 judged against itself (``no figure rose over 15
rules`` on all 92 windows). Without ``DRC_BASE`` it stops at once with
``check-drc-cells: give DRC_BASE and DRC_BASE_DEF``.

============================================================  =========================================
Input                                                         Result
============================================================  =========================================
Release 1.1's DRC folder with one M1.S.2 marker added inside  FAIL, 2 figures rose: M1.S.2 in SDFHx1
an SDFHx1 that holds one and one M4.S.5 marker in a window,   3,213 in 3,213 to 3,214 in 3,213 cells,
judged against release 1.1                                    M4.S.5 outside cells 1,748 to 1,749
Release 1.0 judged against release 1.1 (the order swapped)    FAIL, 10 figures rose, among them
                                                              V2.M3.AUX.2 outside cells 23,179 to
                                                              46,038 and M8.S.8 0 to 676
============================================================  =========================================

5. Not checked
==============

Markers inside cells that cross a window's edge are not judged. A rule
on a threshold layer would need the flavours apart, and no such rule
has a marker. The criterion covers the sampled windows only, and the
M8 and M9 rules are judged over the whole die by sign-off's own deck
(runs/108-own-supply-deck.rst).
