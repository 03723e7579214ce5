.. ----------------------------------------------------------------------
.. runs.rst
.. Table of the layout runs of the ime block
.. ----------------------------------------------------------------------

==========
Runs
==========

1. Runs
=======

Each layout run that decided something is listed below, with the stage
it reached and its figures at that stage. Slacks are in ps at SS for
setup and at FF for hold, on the wires of the stage reached. Overflow is
that of the last global route, in tracks. The DRC count is that of the
router's own check, and for run 009 the sign-off routing and DRC checks (run 003 counts the SRAM pins that it could not reach).
Area is that of the cells and SRAMs without fill, in um2. Runs 001 to
004 used the 57,648-cell netlist, run 005 the 75,015-cell one and run
007 and 008 the 75,295-cell one, and run 000 is the first
synthesis, whose slack is the synthesis estimate. Runs 001 and 006 give
the placed timing, before and after the placement fixes. Runs 013 and
030 (second row) give the sign-off timing checks alone. From run 010 on,
the area of the sign-off rows is sign-off's cell area plus the SRAMs.
The overflow of runs 010 to 060 is the count that the router printed
after its fifth routing round. Its last round cleared it each time and
prints no count when none is left, so those figures are not what
detailed routing started with. Run 096 read the release layout's last
global route again and found no overflow, and the row of run 061 gives
that figure. The overflow of runs 010 and 011 was not kept.
Records 040 and 062 read the hand-off views back, 050 covers the
tests, 063 the further DRC window draws and 064 the release run; they
are no layout runs and have no row. From run 071 on, the timing rows
give sign-off's slack groups alone, and their hold is the worst of both
modes at FF. Record 070 reads release 1.0 at SS, 080 compares the
flow's hold with sign-off's endpoint by endpoint, 090 splits the power,
095 proves the finished netlist, 102 is the release run of the first
layout of release 1.1 and 103 reads its hand-off views back, 105 counts
DRC markers by cell, 107 is the release run of release 1.1, 109 judges
the DRC markers outside and inside the kit's cells and 110 makes the
hand-off views follow content, and they have no row either. The two
rows of run 108 give the sign-off DRC of release 1.0 and 1.1 with the
M8 and M9 rules as sign-off's own deck, and their DRC column counts
that deck's markers over the whole die. Run 111 is the ECO of release
1.2 on the release 1.1 layout. Its first row is the first pass, timed by
the flow on extracted wires, and its second row the second pass, whose
sign-off ran in a layout part and a function part. The two rows of run
112 are the whole sign-off of releases 1.1 and 1.2, in that order, from
a clean checkout. Record 113 repeats that sign-off from a clean checkout
of commit 534616a, with equal figures, and is the release run of
release 1.2; it has no row, nor has record 114, which simulates the
range edge case at 8 columns. From run 115 on the rows are those of
the 1.25 GHz grade at 800 ps. Record 115 folds release 1.2 into the
sources and has no row. The two placement rows of run 116 are the
trial synthesized at 15% and at 25% beyond the derate, its final row
is the flow's own timing and its timing row the sign-off's logic and
timing checks alone. Run 117 is the placement with the port registers,
and record 118 measures the row start fill. The rows of run 120 are
the flow's final timing and the whole sign-off of release 2.0, whose
area is sign-off's cell area plus the SRAMs. Record 121 is its release
run. Records 122 (hand-off parasitics and the views' read-back), 123
(the DRC markers against release 1.2), 124 (the late sink stops) and
125 (the scan link tracer) are no layout runs and have no row. Run 126
repeats the whole sign-off of release 2.0 from a clean checkout, with
the layout of run 120, and record 127 is its release run. Records 128
(the timing views written and read back with the open timer) and 129
(the bench of the result stall flags ECO) are no layout runs and have no
row. The row of run 130 is the metal-only ECO of release 2.1 timed on
sign-off's extraction and timer. Run 131 signs off release 2.0 (first
row) and release 2.1 (second row) from a clean checkout, and record 132
is the release run of release 2.1. Run 133 is the first layout of
release 2.2, a new layout of the patched sources, with the flow's own
figures of the finished block, and run 134 its whole sign-off from a
clean checkout. Record 135 is the release run of release 2.2. Run 136
repeats that sign-off from a clean checkout with ``reset_crossing`` in
its own file, on the same layout, and record 137 is its release run.

===  ==========  =======  ============  =======  ========  =====  ========  ====  ======
Run  Date        Commit   Stage         WNS      TNS       Hold   Overflow  DRC   Area
===  ==========  =======  ============  =======  ========  =====  ========  ====  ======
000  2026-12-21  004a778  synthesis     +3       n/a       n/a    n/a       n/a   17,300
001  2026-12-21  96d474d  placement     -1493.8  -13527.9  n/a    n/a       n/a   17,440
002  2026-12-21  d1e5fc4  clock tree    +16.9    0.0       +0.9   n/a       n/a   n/a
003  2026-12-21  3372f1d  global route  -57.4    -186.3    +0.6   0         2146  n/a
004  2026-12-21  b7005e9  final         +4.2     0.0       +10.1  0         0     19,472
005  2026-12-21  d1e5fc4  final         -2.1     -3.3      +10.1  0         0     21,786
006  2026-12-21  e2ab474  placement     +46.4    0.0       n/a    n/a       n/a   21,263
007  2026-12-21  de4d27b  final         +23.6    0.0       +10.1  0         0     22,025
008  2026-12-21  f744042  final         +27.1    0.0       +10.8  0         0     21,836
009  2026-12-21  f744042  sign-off      +30.4    0.0       +10.5  0         0     21,834
010  2026-12-21  cba96c1  final         +19.7    0.0       +10.4  n/a       0     21,822
011  2026-12-21  d8b53d4  final         +18.5    0.0       +10.9  n/a       0     21,857
012  2026-12-21  d8b53d4  clock tree    n/a      n/a       n/a    n/a       n/a   n/a
013  2026-12-21  a7b0354  timing        +20.4    0.0       +10.6  1         0     21,857
020  2026-12-21  2e0108c  placement     +51.2    0.0       n/a    n/a       n/a   21,133
020  2026-12-21  2e0108c  final         +21.8    0.0       +10.1  2         0     21,849
030  2026-12-21  fee1939  final         +16.9    0.0       +10.1  31        0     21,799
030  2026-12-21  fee1939  timing        +24.2    0.0       +9.4   31        0     21,799
060  2026-12-21  18c5dbf  final         +19.4    0.0       +10.9  2         0     21,833
060  2026-12-21  18c5dbf  sign-off      +25.2    0.0       +9.8   2         0     21,833
060  2026-12-21  3b39928  final         +41.1    0.0       +10.5  4         0     21,953
061  2026-12-21  3ab9f81  sign-off      +44.3    0.0       +9.8   0         0     21,953
071  2026-12-21  c5efe49  timing        +34.3    0.0       +10.0  0         0     n/a
081  2026-12-21  18c25c3  timing        +27.6    0.0       +6.0   0         0     n/a
091  2026-12-21  18b2fce  timing        +23.2    0.0       +11.6  0         0     n/a
096  2026-12-21  15c78a0  timing        +44.3    0.0       +9.8   0         0     n/a
100  2026-12-21  c22d823  timing        +22.7    0.0       +6.0   0         0     n/a
100  2026-12-21  350b2c9  timing        +17.8    0.0       +7.4   0         0     n/a
101  2026-12-21  7617596  sign-off      +17.8    0.0       +7.4   0         0     21,430
104  2026-12-22  1441981  timing        +17.8    0.0       +7.4   0         0     n/a
106  2026-12-22  1441981  sign-off      +17.8    0.0       +7.4   0         0     21,430
108  2026-12-22  3ab9f81  DRC           n/a      n/a       n/a    n/a       2064  n/a
108  2026-12-22  1441981  DRC           n/a      n/a       n/a    n/a       0     n/a
111  2026-12-22  05e0739  final         +15.4    0.0       +8.0   0         0     n/a
111  2026-12-22  05e0739  sign-off      +17.8    0.0       +7.4   0         0     21,432
112  2026-12-22  aaf5a59  sign-off      +17.8    0.0       +7.4   0         0     21,430
112  2026-12-22  aaf5a59  sign-off      +17.8    0.0       +7.4   0         0     21,432
116  2026-12-22  9242a4f  placement     +24.0    0.0       n/a    n/a       n/a   n/a
116  2026-12-22  67ee027  placement     +20.6    0.0       n/a    n/a       n/a   n/a
116  2026-12-22  93baa10  final         +8.2     0.0       +8.2   0         0     n/a
116  2026-12-22  93baa10  timing        +13.1    0.0       +7.9   0         0     n/a
117  2026-12-22  c5e76a8  placement     +56.0    0.0       n/a    n/a       n/a   n/a
120  2026-12-22  1d1deec  final         +20.0    0.0       +7.9   0         0     n/a
120  2026-12-22  1d1deec  sign-off      +5.8     0.0       +7.4   0         0     21,695
126  2026-12-23  7ced63f  final         +20.0    0.0       +7.9   0         0     n/a
126  2026-12-23  7ced63f  sign-off      +5.8     0.0       +7.4   0         0     21,695
130  2026-12-23  ec18d55  timing        +5.8     0.0       +7.4   0         0     n/a
131  2026-12-23  ec18d55  sign-off      +5.8     0.0       +7.4   0         0     21,695
131  2026-12-23  ec18d55  sign-off      +5.8     0.0       +7.4   0         0     21,695
133  2026-12-23  2c22c2b  final         +12.4    0.0       +8.1   0         0     n/a
134  2026-12-23  2c22c2b  sign-off      +10.8    0.0       +7.3   0         0     21,873
136  2026-12-23  853d3de  sign-off      +10.8    0.0       +7.3   0         0     21,873
===  ==========  =======  ============  =======  ========  =====  ========  ====  ======
