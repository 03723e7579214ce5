.. ----------------------------------------------------------------------
.. 133-r22-layout.rst
.. First layout of release 2.2 from the patched sources
.. ----------------------------------------------------------------------

================================================
133 Layout of release 2.2
================================================

1. Run
======

Release 2.2 mends three faults of release 2.1. The RTL patch
``eco/r22_reset_command_rtl.patch`` counts only a held command as a full
buffer and adds ``reset_crossing`` between each reset and the other
domain. The flow reads the SRAM power of its drop analysis from the
grade's limits. ``make final`` laid out the patched copy of
``build/sources`` from synthesis to GDS in 12 minutes, first in a trial
build of the RTL patch alone and then, at commit 2c22c2b, in the clean
build of run 134. Both gave the DEF with sha256 ca0e8d6c5edb, since the
bench patch changes no input of synthesis or layout.

2. Bench
========

The bench patch (``eco/r22_reset_command_bench.patch``) was written from
the specification by an author other than the RTL patch's. Each run was
simulated on the RTL of release 2.1 and on that of release 2.2.

===============================  ======================  ==============================================
Run                              Release 2.2             Release 2.1
===============================  ======================  ==============================================
``core_reset``                   pass                    fail, ``ROW_CMD`` at the second ``axi_clk`` edge
                                                         after the release answered OKAY
``registers``                    pass                    fail, "row command 7 accepted while STATUS bit 1
                                                         was set", then the buffer never empties
``make reset-crossing``          pass, 110 and 32        fail, "core reset reached the register side at
                                 changes watched         11470.400 ns, off the axi_clk edges"
the other ten runs               pass                    pass
===============================  ======================  ==============================================

The check of the AXI reset around a frame-start take fails on release
2.1, which drops a command that release 2.2 takes, and the one-R-beat
monitor was seen to fail on a faulty copy that starts a statistics
request while the register side sees the core reset. Both were run with
the other new checks left out. The first version of the crossing watch
sat inside the bench, and sign-off's design check refused it::

    fail bench/inside: 2 places where the bench reaches inside the design

so it became the second top ``tests/reset_crossing_tb.sv``. The lock,
design, bench, coverage and mutants checks then passed, with 96.7% of
the mutants caught by the design's own bench.

3. Timing
=========

The new netlist placed differently. The worst placed path, with ideal
clocks, ran from ``nbr_in_data[22]`` to its entry register of the west
crossing slice, which stays fixed near the pins but took 280 ps of
buffers and a multiplexer. It is a port path with the neighbour's 445 ps
budget. After routing the worst paths lie in the cost array.

================================  ===========  ===========
Figure                            Release 2.0  Release 2.2
================================  ===========  ===========
Placed setup slack, SS            +56.0 ps     +8.2 ps
Routed setup slack, flow          +23.5 ps     +12.3 ps
Finished setup slack, flow        +20.0 ps     +12.4 ps
Finished hold slack, FF, flow     +7.9 ps      +8.1 ps
Sign-off setup slack, SS          +5.8 ps      +10.8 ps
Sign-off hold slack, FF           +7.4 ps      +7.3 ps
Hold buffers                      2,142        2,371
SLVT share, finished              1.7%         1.5%
================================  ===========  ===========

The placed figure lies below the 36.7 ps that release 1.1 lost from
placement to sign-off, but that loss belongs to core paths, and the
sign-off slack of the trial (``signoff run --only slack,electrical``)
stood at +10.8 ps, so the layout went on. Sign-off's extraction took 1.6
ps from the flow's finished figure, where release 2.0 lost 14.2 ps on a
path through search control. The last global route ended with no
overflow, and the router's check found no violation.

4. Drop analysis
================

Placement and finish now write ``reports/drop_power.txt``, and
``make check-place`` fails unless each SRAM is counted at the grade's
figure of ``signoff/ime_1250.limits.toml``. It passed on both reports of
this layout and failed on a report of the old figures::

    MISS  drop power   bad_drop_power.txt against the limits: fakeram7_128x64 1.5 mW, fakeram7_64x256 3.0 mW, fakeram_256x64 2.0 mW

The flow's own analysis has no activity, and its drop figures are the
estimate below, which no check judges. Sign-off judges the drop with the
workload's activity against 3% (run 134).

==========  ============  ==============  ==============
Stage       Total power   ``VDD`` drop    ``VSS`` drop
==========  ============  ==============  ==============
Placement   90.8 mW       5.91%           4.42%
Finish      312 mW        5.40%           4.35%
==========  ============  ==============  ==============

5. Not checked
==============

The bench does not check that a ``ROW_CMD`` accepted at the first or
second ``axi_clk`` edge after ``rst_n`` falls is dropped. The appended
rows of the ``registers`` run expect the beats of row 0's macroblock 0,
which the model was not run to confirm. Sign-off's crossing search takes
``axi_clk`` as part of ``clk``, from which it is gated, so it does not
see the synchronizers between the domains, and an entry that names them
fails as matching no crossing. ``make reset-crossing`` stands in.
