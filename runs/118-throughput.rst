.. ----------------------------------------------------------------------
.. 118-throughput.rst
.. Row start fill and the busiest engine's frame time
.. ----------------------------------------------------------------------

================================================
118 Row start fill and frame time
================================================

1. Run
======

The limit of 4,296 cycles a macroblock leaves out the row start fill,
and at 1.25 GHz seven engines must carry 4Kp60 in whole rows, so the
fill was measured. ``scripts/row_fill.sv`` is a second top of the bench
that notes the edge on which search control takes a row command, the
first search read address of the row's first macroblock and the edge on
which the row ends. ``make row-fill`` runs the bench's ``workload`` and
``long_row`` runs with it at 0.8 ns on the RTL of release 2.0 and fails
when a run fails or ends no row. Given a run name that the bench does
not know (``make row-fill ROW_FILL_RUNS=nosuch``), the bench ended
without ``BENCH PASS`` and the target failed with ``row-fill: nosuch
failed``.

2. Result
=========

The fill is 518 cycles on a row that starts a frame, which loads the
firmware seeds first, and 481 cycles on the rows after it::

    run long_row
    row 0 fill 518 cycles, row 1004561 cycles
    row 1 fill 481 cycles, row 4625 cycles
    row 2 fill 481 cycles, row 8807 cycles
    FIGURE mb_cycles 4182

Row 0 of the long row run has 240 macroblocks. Its 1,004,561 cycles are
the fill, 240 macroblocks of 4,182 cycles and 363 cycles from the last
macroblock's boundary to the end of the row, when its last results have
left.

3. Frame time
=============

A 4Kp60 frame has 135 rows of 240 macroblocks, and with seven engines
the busiest takes 20 rows. A frame at 1.25 GHz has 20,833,333 cycles.

==============================================  ===========  ======
Basis                                           Cycles       Margin
==============================================  ===========  ======
Measured: 20 rows of 1,004,561 cycles           20,091,220   3.6%
Limits: 20 x (240 x 4,296 + 518)                20,631,160   1.0%
==============================================  ===========  ======

Both fit. The figures were measured on the RTL with the port registers
of run 117 and stay when the bench runs on the finished netlist, since
the sign-off's gate-level runs repeat the bench's figures.

4. Not checked
==============

The fill depends on how fast the west port delivers the five stripes of
a row start. The bench's source sends a beat in most cycles, and a
slower fetch unit lengthens the fill by its own gaps.
