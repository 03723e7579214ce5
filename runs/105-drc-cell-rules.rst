.. ----------------------------------------------------------------------
.. 105-drc-cell-rules.rst
.. Markers of two cell rules by the cell that holds them
.. ----------------------------------------------------------------------

==============================================
105 Markers of two cell rules by their cells
==============================================

1. Run
======

The sign-off DRC of release 1.1 (run 101) gave more markers of two rules
of the kit's deck than release 1.0 (run 061) on the 90 windows that both
drew: LIG.S.4-5 rose from 3,783 to 3,792 and M1.S.2 from 3,899 to 3,904.
``scripts/drc_cells.py`` reads a run's ``drc/violations.txt``, its window
GDS files and the finished DEF, and finds the standard cell wholly
inside a shared window that holds each marker of the rules given. It ran
on both releases, first for every master and then for the SDFH scan
flops alone::

    python3 scripts/drc_cells.py --drc OUT/drc --other OTHER/drc --def build/final/ime.def \
        --lef LEFS --rules LIG.S.4-5 M1.S.2 [--masters SDFH]

2. Result
=========

Every marker of both rules inside a cell lies in an SDFH scan flop. No
cell of any other master inside the windows holds one, fill and tap
cells included. Nearly every scan flop holds the same markers, as below
for release 1.1.

=========  ==========  ==========  ===============  ===============
Master     LIG.S.4-5   M1.S.2      Cells, 1.0       Cells, 1.1
=========  ==========  ==========  ===============  ===============
SDFHx1     1           1           3,300            3,301
SDFHx1     1           0           4                3
SDFHx1     0           0           20               21
SDFHx2     1           2           105              106
SDFHx2     1           1           0                1
SDFHx3     1           2           12               12
=========  ==========  ==========  ===============  ===============

Each marker sits at the same place of the cell in every instance, and
moves with the cell's orientation. In release 1.1 the M1.S.2 marker of
an SDFHx1 lies 0.599 um from the cell's origin in orientations N (1,286
markers) and FS (1,272), and 0.751 um in FN (382) and S (361). The
LIG.S.4-5 marker lies 0.764 um from it in N and FS and 0.586 um in FN
and S. Release 1.0 gives the same places. Why 21 scan flops of release
1.1 hold no marker was not traced.

The windows hold 3,441 scan flops wholly in release 1.0 and 3,444 in
release 1.1. The other markers (362 and 365 in release 1.0, 369 and 366
in release 1.1) lie in cells that cross a window's edge. Both rules are
therefore broken inside the stock scan flop, once or twice in each, and
their count on a set of windows is the number of scan flops that the
windows cover. The grid and the hold repair of release 1.1 moved cells,
and three more scan flops came to lie in the windows.

3. Cause and what was not done
==============================

The rise follows from where the placer puts flops in relation to windows
that sign-off draws, and from no fault of the grid or of a cell's
neighbours. No change of the layout that could be justified lowers a
marker that every instance of the scan flop carries, so no layout
attempt was made. The item stays open in ``signoff/pending`` with this
cause. Sign-off does not judge either rule, and the kit's own layouts of
the scan flops break them.

The whole sign-off of the release layout of commit 1441981 (run 106)
drew the same windows and gave the same counts and places
(runs/excerpts/106-drc.txt).

4. Not checked
==============

Markers in cells that cross a window's edge were not assigned to a
cell. The count of scan flops per window was not compared window by
window.
