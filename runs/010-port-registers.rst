.. ----------------------------------------------------------------------
.. 010-port-registers.rst
.. Port registers found from the constraints and clocked together
.. ----------------------------------------------------------------------

======================================
010 Port registers
======================================

1. Run
======

``make final`` rebuilt the block from the clock tree on at commit
cba96c1, and ``make check-clock`` read the finished database at SS and
FF on extracted wires. The layout of commit f744042 (run 009) is the
reference.

2. Cause
========

Sign-off failed the finished layout of run 009 on the port skew at SS::

    fail port_skew/func/SS/clk: 0.045087 ns (at most 0.044444), u_window_buffer/readback_count[1]$_DFFE_PP_/CLK at 0.294, mean 0.2489; 6 of 897 port registers over

The clock stage built its own set of port registers from name patterns
of the core ports and skipped the ``u_axi_*`` registers. That gave 872
registers, against the 897 that sign-off counts. The 25 that were
missing are the ends of the scan chains: ``scan_in[*]`` reaches the
scan input of the first flop of each chain and the last flop drives
``scan_out[*]``, and both ports carry delays in the functional mode.
The table below lists them by block.

=====================  =========
Block                  Registers
=====================  =========
``u_cost_array``       13
``u_stats_estimator``  6
``u_cost_select``      5
``u_result_queue``     1
=====================  =========

The stage also measured each register by its late arrival at SS,
while sign-off takes the midpoint of early and late arrival at every
corner. Registers rated under its bound could therefore still miss, and
the registers it moved were put right one by one after the tree.

3. Fix
======

``flow/clock_ports.tcl`` reads the ports back from the constraints as
the timer holds them (``write_sdc``), keeps every port with an input or
output delay, and drops the ports held by case analysis (``scan_en`` and
``test_mode``). A port register is a flop of the clock in the fan-out of
such an input or the fan-in of such an output. Its arrival is the
midpoint of early and late arrival at each corner. On the layout of run
009 this finds the same 897 registers and the same mean (249.0 ps) as
sign-off, and the same farthest register, at 44.0 ps against
sign-off's 45.1 ps.

Before the tree the 878 ungated port registers are moved from ``clk``
to a net of their own under a root buffer, and the tree builder gives
that net a subtree balanced within itself. The 19 gated ones stay
behind their clock gate. The step that moved late registers to copies
of their leaf buffers is gone.

4. Result
=========

The clock check reports the finished layout as follows::

    clk        slow     10638     235.1     305.2     350.0      70.1      80.0  pass
    clk        slow       897     244.0      18.3      44.4  pass
    clk        fast     10638     136.3     182.2     350.0      46.0      80.0  pass
    clk        fast       897     150.0      14.2      44.4  pass

The clock stage measures the port registers again after its timing
repair, which moves cells near them. On placement wires they lay within
20.5 ps at SS and 14.5 ps at FF after the tree, and within 20.1 ps and
14.3 ps after repair.

The figures before and after are compared below. Hold buffers and cells
are counted in the finished database without fill and taps.

==========================  ===============  ===============
Figure                      Commit f744042   Commit cba96c1
==========================  ===============  ===============
Port registers, SS          44.0 ps          18.3 ps
Port registers, FF          21.5 ps          14.2 ps
``clk`` skew, SS            78.6 ps          70.1 ps
``clk`` skew, FF            50.0 ps          46.0 ps
Setup at SS                 +27.1 ps         +19.7 ps
Hold at FF                  +10.8 ps         +10.4 ps
Hold buffers                6,486            6,993
Standard cells              86,477           87,105
==========================  ===============  ===============

5. Not checked
==============

Sign-off did not judge this layout. The project's check read 1.1 ps
less port skew than sign-off on the layout of run 009, so the margin of
about 26 ps is taken to be good to about a picosecond. The port subtree
shares only the root with the registers around it, so paths between the
two lose the common-path credit: the worst setup path now runs from a
port register to its neighbour in the current buffer, and about 500
more hold buffers were needed.
