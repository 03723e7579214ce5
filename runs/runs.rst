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
the placed timing, before and after the placement fixes.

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
===  ==========  =======  ============  =======  ========  =====  ========  ====  ======
