.. ----------------------------------------------------------------------
.. 009-signoff.rst
.. Whole sign-off run on the finished layout
.. ----------------------------------------------------------------------

======================================
009 Whole sign-off run
======================================

1. Run
======

``signoff run signoff/ime.toml --record`` judged the finished layout of
commit f744042 (RTL of commit 25cd675) in 39.5 minutes on 12 threads. Its
verdict lines stand in runs/excerpts/009-signoff.txt, and its figures in
runs/signoff.csv.

2. Result
=========

28 checks passed, five had nothing to judge, and one failed::

    FAIL  clocks       12 of 13 items passed, 2338 s
            fail port_skew/func/SS/clk: 0.045087 ns (at most 0.044444), u_window_buffer/readback_count[1]$_DFFE_PP_/CLK at 0.294, mean 0.2489; 6 of 897 port registers over
    SIGNOFF FAIL ime (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are given below.

=========================  ===============
Figure                     Value
=========================  ===============
Setup slack, worst         +30.4 ps
Hold slack, worst          +10.5 ps
Clock latency, mean        248.9 ps
Clock skew                 64.5 ps
Port register skew         45.1 ps
Clock slew                 28.6 ps
Power (workload)           131.3 mW
Static IR drop, worst      1.91% (13.3 mV)
Router violations          0
DRC markers judged         0
Die area                   43,382 um2
Utilization                52.9%
=========================  ===============

3. Diagnosis
============

The six late port registers are the window read-back counters beside the
window macros of the first slots. The flow's clock stage moves port
registers that it rates more than 35 ps after their mean onto a copy of
their leaf buffer, and it moved 11 others. These six were not moved:
either its set of 872 registers on port paths, against the 897 that
sign-off counts, leaves them out, or its measure (the late arrival at SS
with the derate) rated them under its bound. They miss sign-off's bound
by 0.6 ps. The fix is to take the register set and the measure from the
same definition as sign-off, which is not done yet.

4. Not checked
==============

The SRAM timing views are typical only, so paths through the macros and
the macro power are estimates. The DRC deck ran on 92 of the die's 459
windows. No device was extracted by LVS, since the kit has no LVS deck.
