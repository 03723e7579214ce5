.. ----------------------------------------------------------------------
.. 013-clock-final.rst
.. Finished layout with the new clock stage, and its clock sign-off
.. ----------------------------------------------------------------------

======================================
013 Finished layout and clock sign-off
======================================

1. Run
======

``make final PNR_THREADS=4`` ran at commit a7b0354, and its clock stage
wrote the same database as that of commit d8b53d4 (run 011), so the
later stages stood. ``make check-clock`` and ``make check-vt`` read the
finished block, and the sign-off command judged its clocks, slack and
electrical checks::

    signoff run signoff/ime.toml --only clocks,slack,electrical -D final=build/final --out build/so_clock -j 4

2. Result
=========

The sign-off command reported the lines below::

    PASS  electrical   13 of 13 items passed, 636 s
    PASS  slack        42 of 42 items passed, 637 s
    FAIL  clocks       13 of 14 items passed, 1445 s
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row ime:clocks:port_skew/func/SS/clk: remove the row
    figures: period_ns=0.88889 setup_slack_ns=0.020424 hold_slack_ns=0.010598

Every port skew item passed. The farthest port register at each corner
is ``u_window_buffer/write_data[48]`` in the table below.

======  ==========  ==========  =========
Corner  Port skew   Mean        Limit
======  ==========  ==========  =========
SS      12.0 ps     248.9 ps    44.4 ps
TT      14.8 ps     184.5 ps    44.4 ps
FF      16.3 ps     148.3 ps    44.4 ps
======  ==========  ==========  =========

The only failure is the row of ``signoff/pending`` that stood for the
port skew miss of run 009, which must now be removed. The clock skew
over the flops is 47.6 ps (64.5 ps in run 009) and the worst clock slew
23.7 ps.

Its worst setup slack is +20.4 ps at SS, on the path from ``cur_valid``
to ``u_current_buffer/write_data[123]``, and its worst hold slack is
+10.6 ps at FF. ``make check-vt`` counts 1,244 SLVT cells of 87,331
(1.4%).

The clock check of the finished database gives the figures below per
clock and corner, on extracted wires, against the layout of commit
f744042. Insertion delay is the range over every flop and SRAM clock
pin, and the port registers column gives the farthest of them from
their mean.

=========  ======  =================  =================  ========  ========  ========  ========
Clock      Corner  Insertion, before  Insertion, after   Skew      Skew      Ports     Ports
                                                         before    after     before    after
=========  ======  =================  =================  ========  ========  ========  ========
clk        SS      233.8 to 312.3 ps  214.3 to 283.4 ps  78.6 ps   69.1 ps   44.0 ps   11.8 ps
clk        FF      135.6 to 185.7 ps  126.3 to 171.7 ps  50.0 ps   45.5 ps   21.5 ps   9.9 ps
axi_clk    SS      239.1 to 245.9 ps  237.6 to 242.7 ps  6.8 ps    5.2 ps    3.8 ps    2.9 ps
axi_clk    FF      138.2 to 142.9 ps  140.5 to 145.4 ps  4.7 ps    4.9 ps    2.6 ps    2.7 ps
=========  ======  =================  =================  ========  ========  ========  ========

The earliest ``clk`` pin is now the match statistics SRAM and the latest
a window flop (``u_window_buffer/row_deviation[14]`` at SS). The full
lists stand in ``build/route/reports/clock_pins_12_finish_slow.txt`` and
``clock_pins_12_finish_fast.txt``.

The check was seen to fail on a bad input. A copy of the finished
database with four buffers ahead of the clock pin of
``u_window_buffer/readback_count[1]``, read on placement wires, gave::

    clk        slow       897     261.0      71.8      44.4  FAIL

and the check ended with exit 1. A missing database also ends it with
exit 1.

3. Not checked
==============

The project's check read 9.9 ps of port skew at FF where sign-off read
16.3 ps, and 11.8 ps at SS against 12.0 ps. Sign-off extracts the wires
afresh, and the cause of the gap at FF was not traced, so the check
is taken to be up to 7 ps optimistic at FF.

The skew at SS is 0.9 ps inside the 70 ps aimed at, and the SRAMs of
the statistics and current banks set its early end. Setup at SS fell
from +30.4 ps (run 009) to +20.4 ps, because the port registers of the
current buffer are clocked earlier than the register that the port
budgets count from. Only the clocks, slack and electrical checks were
run on this layout.
