.. ----------------------------------------------------------------------
.. 008-first-signoff.rst
.. First whole sign-off runs and their fixes
.. ----------------------------------------------------------------------

======================================
008 First whole sign-off runs
======================================

1. Runs
=======

The sign-off command ran twice in full on finished layouts of the
75,295-cell netlist. The first run (layout of commit aca368a) failed
three checks, and the second (commit 6c1f617) failed two.

2. Findings
===========

The first run found 150 ports that met logic with no buffer, and its
power and drop checks could not run, because the workload failed on the
finished netlist::

    FAIL  electrical   12 of 13 items passed, 914 s
            fail port_buffers: 150 ports meet logic with no buffer or pad between: axi_phase, cur_data[0], ...
    ERROR power        0 of 1 items passed, 1033 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR 2000 cycle 2: scan_out is not tied low

The flow had no port buffers, and timing repair traded some of the
buffers it added for inverters. The bench expected ``scan_out`` low,
which holds in the RTL but not once the chains drive it.

With port buffers and the bench corrected, the second run passed 27
checks. It failed the port skew at SS, where six window write enables sat
47 ps after the mean arrival of the 897 port registers, against 44.4 ps,
and the record, which had no row yet::

    FAIL  clocks       12 of 13 items passed, 2611 s
            fail port_skew/func/SS/clk: 0.047084 ns (at most 0.044444), u_window_buffer/slot_write[1]$_SDFF_PP0_/CLK at 0.2944, mean 0.2473; 6 of 897 port registers over
    ERROR record       0 of 1 items passed, 0 s

The late registers stand beside the window macros of the first three
slots, on leaf nets that ran up to 50 um from their buffers.

3. Fixes
========

- Every port but the clock drives or is driven by a buffer of its own,
  which repair keeps, and ``scan_en`` and ``test_mode`` get one each.
- The bench leaves ``scan_out`` unchecked.
- After the tree, each core port register more than 35 ps after the
  mean is clocked from a copy of its leaf buffer placed beside it. A first
  try hung these registers one level up, which made them 85 ps early and
  took the skew to 82.5 ps, over the 80 ps limit.

The figures of the finished layout before and after are compared below
(the project's own clock check and the router's reports).

===========================  ===============  ===============
Figure                       Commit aca368a   Commit f744042
===========================  ===============  ===============
Setup at SS                  +23.6 ps         +27.1 ps
Hold at FF                   +10.1 ps         +10.8 ps
``clk`` insertion, SS        243 to 304 ps    234 to 312 ps
``clk`` skew, SS             61.0 ps          78.6 ps
``clk`` skew, FF             36.2 ps          50.0 ps
Unbuffered ports             150              0
===========================  ===============  ===============

4. Not checked
==============

The skew of 78.6 ps leaves 1.4 ps to the limit, and the planned clock
trunk is still not built.
