.. ----------------------------------------------------------------------
.. 060-integration.rst
.. Clock, bus regions and M8 grid in one layout
.. ----------------------------------------------------------------------

======================================
060 Integrated layout
======================================

1. Run
======

The port register branch and SRAM clock levels (runs 010 and 011), the
bus regions (run 020) and the M8 grid (run 030) were each closed on a
layout of their own. ``make final`` at 4 threads then built the block
with them together, in five steps. Each step was read by
``make check-clock``, ``make check-bus`` and ``make check-vt`` on the
finished database.

2. Findings
===========

With the clock branch and the bus regions together (commit 18c5dbf),
``clk`` skew at SS rose to 78.9 ps, against 69.1 ps and 72.2 ps on their
own layouts. The flops alone spread over 58.5 ps. The rest came from
SRAMs hung one level above their leaf, which reached their pins up to
57 ps before the latest flop::

    clk        slow     10638     207.8     286.7     350.0      78.9      80.0  pass
        earliest u_window_buffer/gen_slot[0].u_sram_east/u_macro/clk
        latest   u_window_buffer/readback_reference[3]$_DFF_P_/CLK

The bus check failed on one lane register of 2,560, 2.43 um north of
the array. Detailed placement had left it inside its region at
y = 112.3 um, and the legalization of the clock tree stage moved it
6.5 um, because the station registers stand packed along the region
edges and the new clock buffers went in among them::

    lanes          array                 2560      2559        2.43  FAIL
        farthest u_cost_array/columns[4].u_column/comp_pair[35]$_DFF_P_

3. Fixes
========

- The station registers are fixed (FIRM) once the regions are dropped
  at the end of detailed placement. No later stage resizes a flop, and
  the legalizer places the clock and repair buffers around them.
- Each SRAM takes the upper clock level only where that level's output
  arrives within 50 ps of the latest leaf output on the built tree, and
  a copy of the leaf itself otherwise.
- A first version placed the copies at the SRAM pins. The copies of
  slots 1 to 3 tapped one leaf's input net from up to 44 um away, which
  delayed that leaf and its flops too (trial t1: the SRAMs of slots 1 to
  3 came at 286 to 293 ps, after every flop, and skew was 70.7 ps). The
  levels are now chosen before any copy is made, and every copy stands
  beside the buffer that it copies and drives the wire to its SRAM alone
  (commit 9dd7a27).

The M8 grid kept without the rail end stacks of run 030 was then
merged (commit 3b39928). Those stacks had been taken back because their
layout missed the skew limit by 0.1 ps. They were tried again with the
new clock stage (trial b). That layout reached 64.1 ps of skew, 311.8 ps
of insertion delay and +28.2 ps of setup, against 49.9 ps, 273.5 ps and
+41.1 ps without them, so the grid stays without them. The static drop
was 0.44% with them and 1.06% without (run 030), both far inside 3%.

4. Results
==========

The five layouts are compared below. Skew and insertion delay are those
of ``make check-clock`` (every flop and SRAM clock pin), slacks those of
the flow's extracted report, and the overflow that of the last global
route, in tracks.

=========================  ========  ========  ========  ========  ========
Figure                     18c5dbf   t1        9dd7a27   3b39928   b
=========================  ========  ========  ========  ========  ========
``clk`` skew, SS           78.9 ps   70.7 ps   59.9 ps   49.9 ps   64.1 ps
``clk`` skew, FF           45.6 ps   51.6 ps   43.5 ps   33.4 ps   43.2 ps
``clk`` insertion, SS max  286.7 ps  293.3 ps  282.0 ps  273.5 ps  311.8 ps
Port registers, SS         13.6 ps   17.1 ps   8.4 ps    10.3 ps   10.4 ps
Port registers, FF         10.9 ps   14.5 ps   6.9 ps    9.5 ps    6.9 ps
Setup, SS                  +19.4 ps  +10.8 ps  +24.2 ps  +41.1 ps  +28.2 ps
Hold, FF                   +10.9 ps  +10.7 ps  +11.2 ps  +10.5 ps  +11.2 ps
Bus stations in region     8 of 9    9 of 9    9 of 9    9 of 9    n/a
Hold buffers               6,404     7,938     8,032     7,463     8,667
Standard cells, finished   86,558    88,106    88,205    88,196    88,893
SLVT share                 2.0%      3.4%      1.7%      4.3%      5.6%
Overflow, last route       2         1         2         4         1
Router violations          0         0         0         0         0
=========================  ========  ========  ========  ========  ========

Trial t1 is commit 9dd7a27 with the copies at the SRAM pins, and trial b
is commit 3b39928 with the rail end stacks of commit 9850fd3. Neither was
committed as such.

5. Sign-off of the first step
=============================

``signoff run signoff/ime.toml --record`` on the layout of commit 18c5dbf
(clock branch and bus regions, M9 grid) ended in 59.4 minutes on 8
threads with::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It gave +25.2 ps of setup at SS, +9.8 ps of hold at FF, 18.2 ps of port
register skew, 56.4 ps of clock skew over the flops, a static drop of
1.82% and 131.6 mW. That layout still failed the project's own bus check
and stood 1.1 ps inside the 80 ps skew limit with its SRAMs, which the
later steps mend. Its figures in runs/signoff.csv were replaced by those
of the sign-off of the final layout (run 061).

6. Not checked
==============

The leaf level costs hold buffers at the SRAM inputs, which need 50 ps of
hold: the finished block has about 1,060 more hold buffers than with
every SRAM one level up. The last global route of commit 3b39928 leaves
4 tracks of overflow on 4 gcell edges, which detailed routing resolves
with no violation. The whole sign-off of the final layout is run 061.
