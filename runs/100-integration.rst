.. ----------------------------------------------------------------------
.. 100-integration.rst
.. Grid, hold repair and power recovery in one layout
.. ----------------------------------------------------------------------

======================================
100 Integrated layout of release 1.1
======================================

1. Run
======

The grid of run 071, the hold repair of run 081 and the power recovery
of run 091 were each closed on a layout of their own. ``make final`` at
4 threads then built the block with them together in three steps, and
each finished layout was read by ``make check-clock`` (SS, TT and FF,
70 ps skew bound), ``make check-place``, ``make check-bus``, ``make
check-vt`` and ``make hold-buffers``, and judged by sign-off with
``--only slack,electrical,clocks,power,ir`` (and ``routing`` on the
last two).

2. Findings
===========

The new grid moved the placement, and with the SRAM clock choice of
release 1.0 the two SRAMs of window slot 0 hung on a copy of a leaf
buffer 52 to 64 um away. The leaf output came at 267.3 ps, and the wire
to the SRAMs added the rest, so they were clocked 35 ps after the latest
flop (82.1 ps of skew at SS in run 071, 336.8 to 346.9 ps on placement
estimates here)::

    cts: u_window_buffer/gen_slot[0].u_sram_west/u_macro/clk     slow  346.9 ps  fast  223.9 ps

The level was chosen by the arrival at the source buffer's output, so the
wire to a far SRAM did not count. The clock stage now gives every SRAM a
copy of the level above its nearest leaf, times the SRAM pins with the
copies in place, and moves a copy to the leaf level only where its pin
arrives more than 50 ps before the latest leaf. All 16 SRAMs then take
the upper level, the slot 0 pair at 314.9 and 327.4 ps on placement
estimates, and 49.4 ps of skew at SS on extracted wires (step 2).

With the power recovery added (step 3), sign-off's electrical check
failed on slew at SS in both modes::

    fail slew/func/SS: 8 pins over; worst max_cap6570/A 0.3478 ns (at most 0.32), max_cap6513/A 0.3477 ns (at most 0.32)

The eight pins belong to the buffer tree of ``scan_en``, whose driver
``max_cap6660`` and seven BUFx12f loads had gone to RVT. The functional
mode holds ``scan_en`` constant, so the flow saw no slew on that tree at
SS, and its shift mode is timed at FF only. The buffer trees of
``scan_en`` and ``test_mode`` now keep their flavour (step 4).

3. Results
==========

The steps are compared below. Sign-off read each with ``--only
slack,electrical,clocks,power,ir`` (``routing`` too in step 3), except
step 4, whose electrical group alone ran before the whole sign-off of
the same layout (run 101). Power and drop are at SS.

==========================  ===========  ===========  ===========  ===========
Figure                      Step 2       Step 3       Step 4       Trial 5
==========================  ===========  ===========  ===========  ===========
Commit                      c22d823      350b2c9      7617596      (trial)
``clk`` skew, SS            49.4 ps      49.2 ps      49.2 ps      n/a
Hold cells                  2,174        2,174        2,174        2,174
Setup, SS (sign-off)        +22.7 ps     +17.8 ps     run 101      n/a
Hold, FF, both modes        +6.0 ps      +7.4 ps      run 101      n/a
Electrical                  pass         fail, slew   pass         n/a
Power, workload             123.4 mW     120.2 mW     run 101      n/a
Standard cells              44.5 mW      41.2 mW      run 101      n/a
Drop, VDD                   2.20%        2.19%        run 101      n/a
Drop, VSS                   1.02%        1.02%        run 101      n/a
Views off the netlist       not read     2 ports      2 ports      1 port
==========================  ===========  ===========  ===========  ===========

Step 2 holds the grid and hold repair with the new SRAM choice, step 3
adds the power recovery and step 4 keeps the scan enable trees at their
flavour. In steps 3 and 4 the recovery keeps the routed hold margin of
8 ps at FF, in the shift mode as well, in place of the single 10 ps
margin of run 091. Every own check of ``make check-clock``, ``check-place``,
``check-bus`` and ``check-vt`` passed on steps 2 to 4 (SLVT 2.8% on
steps 3 and 4), with 0 router violations and no overflow ahead of
detailed routing.

The hand-off read-back of step 3 (run 103) found the timing views late
on the earliest output times of ``cur_ready`` and ``ref_ready``, whose
earliest paths start at the AXI reset synchronizer on ``axi_clk``. The
clean rebuild of step 4 gives the same figures::

    over    cur_ready       arrival early   272.3   279.1   6.8
    over    ref_ready       arrival early   243.3   249.3   6.0
    ports   ff      567     2       2.0

Trial 5 kept the cells ahead of every output at their routed flavour
(80,441 candidates in place of 80,979). ``cur_ready`` then agreed, and
``ref_ready`` stayed 4.5 ps late at TT and 6.1 ps at FF, so the path
from the ``axi_clk`` register is left out by the views whichever
flavour the core paths take. The trial is not part of the release, and
the miss is open in ``signoff/pending``.

4. Not checked
==============

Steps 2 to 4 ran no DRC, LVS or antenna check of sign-off. Those ran in
the whole sign-off of step 4 (run 101). Trial 5 was judged by the
hand-off read-back alone.
