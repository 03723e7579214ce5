.. ----------------------------------------------------------------------
.. 062-handoff-final.rst
.. Hand-off views of the final layout, read back
.. ----------------------------------------------------------------------

==========================================
062 Hand-off views of the final layout
==========================================

1. Run
======

``make signoff PNR_THREADS=4 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record``
ran in a clean checkout of commit 3ab9f81. It built the layout from the
frozen RTL, ran the project's checks, ``make handoff``, the whole
sign-off of run 061 and then ``make check-handoff``. Its DEF is byte for
byte that of the layout of commit 3b39928 in runs/060-integration.rst.
The views took about a minute, and their read-back in ``make handoff``
17 s. The sign-off ended with::

    SIGNOFF PASS ime: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This record reads the views in ``build/handoff`` as integration would,
and holds them to the views of run 040 (commit 61e9e9b, layout of commit
f744042).

The hand-off scripts are those of run 040, with the GDS check of commit
635a92c. Since then ``make handoff`` also copies the clock reports of
the finished layout into ``build/handoff/clock`` (commit 1e365d6), and
``make signoff`` runs ``make check-handoff`` after the sign-off command
(commit 8342fa6), so the read-back no longer waits for a separate call.

2. Changes of the layout
========================

Three changes of the layout reach the views. The clock tree has a
branch of its own for the 897 port registers, and each SRAM is clocked
by a copy of the buffer one level above its leaf, or of the leaf where
that level is more than 50 ps early. The grid has an M8 strap over every
rail and SRAM stripe. The bus stations are held to their regions at
placement. The clock changes move the insertion delay and the reference
arrivals of the budgets, and the straps change the obstructions of the
abstract. The bus regions move cells inside the block only.

3. Read-back
============

The abstract and the GDS check of ``make handoff`` read::

    handoff pins: 606 pin labels in the GDS
    handoff pins: 606 pins in the DEF, 606 in the abstract, outline 261.684 x 165.780 um
    handoff pins: sides east 132, inside 2, north 130, south 146, west 196
    handoff pins: layers M5 276, M6 328, M9 2
    handoff pins: pass, names, directions, layers, sides and boxes agree within 1.0 nm, GDS labels on their pins

Neither the floorplan nor the pin script has changed since commit
f744042, and all 604 signal pins have the same layer, direction and box
as in the abstract of that layout. The M8 obstruction of the abstract
changed from 205 via pads to 19 shapes that cover the whole core,
because the new straps fill M8 there. M1 to M7 stay obstructed over the whole die
and M9 between its straps, and the 47 straps of each net are where they
were.

Each timing view was put in a top of the block's ports and timed under
the same constraints as the routed netlist::

    worst       ss      slack   -0.2    s_axi_awaddr[11] late
    worst       ss      arrival 0.6     ref_ready late
    ports       ss      567     0       2.0
    worst       tt      slack   -0.1    s_axi_awaddr[11] late
    worst       tt      arrival 0.3     scan_out[10] late
    ports       tt      567     0       2.0
    worst       ff      slack   -0.2    s_axi_awaddr[11] late
    worst       ff      arrival 0.4     s_axi_rdata[16] late
    ports       ff      567     0       2.0

Every view agrees with the netlist within 0.6 ps at all 567 compared
ports. For a sharp edge at ``clk`` the views give a clock tree path of
208.4 to 266.7 ps at SS, 157.9 to 198.5 ps at TT and 127.9 to 164.9 ps
at FF, against 217.7 to 306.7 ps at SS before.

The standalone constraints hold the reference register's ``clk``
arrival of 231.1 ps early and 273.5 ps late at SS (230.0 and 266.7 ps
before), 172.3 and 202.5 ps at TT, and 138.9 and 162.5 ps at FF. Its
midway arrival at SS, 252.3 ps, is the mean of the 10,638 ``clk`` sinks
in the clock report of the same layout, as the budgets assume.

``make check-handoff`` ran after the sign-off of run 061 had recorded
its figures in ``runs/signoff.csv``, and its summary ends with::

    view ff: 567 ports, 0 figures beyond 2.0 ps
    view ss: 567 ports, 0 figures beyond 2.0 ps
    view tt: 567 ports, 0 figures beyond 2.0 ps
    worst setup     41.4 ps, sign-off     44.3 ps, difference   -2.9 ps (at most 5.0): pass
    worst hold      10.5 ps, sign-off      9.8 ps, difference   +0.7 ps (at most 5.0): pass

The target compares only the worst slacks, since the record keeps no
others. The sign-off report (``build/signoff/ime/report.json``) holds
the slack of every mode and corner, and the table below sets the
read-back against it by hand.

======  ======  ==========  ==========  =========  =========
Mode    Corner  Setup (ps)  Sign-off    Hold (ps)  Sign-off
======  ======  ==========  ==========  =========  =========
func    SS      +41.4       +44.3       +34.0      +32.1
func    TT      +139.5      +142.0      +18.8      +17.3
func    FF      +191.5      +193.5      +10.5      +9.8
shift   SS      +803.8      +808.7      +32.9      +32.1
shift   TT      +831.1      +834.5      +18.8      +17.3
shift   FF      +844.1      +846.4      +10.5      +9.8
======  ======  ==========  ==========  =========  =========

Every setup slack of the read-back lies 2.0 to 4.9 ps below sign-off,
and every hold slack 0.7 to 1.9 ps above it. The shift mode at SS comes
nearest the 5 ps tolerance. The difference was not traced to its source
on this layout. In run 040 the same netlist and constraints read with
the sign-off extraction closed the gap, so the layout tool's SPEF, which
is handed off, is again taken as the more pessimistic one.

The read-back also writes the clock latency of each session, over every
register clock pin that ``clk`` reaches (10,745, the 107 of ``axi_clk``
among them), with the early and late extremes under the derates::

    func   ss     clk        10745     208.3     252.2     294.3
    func   ss     axi_clk      107     222.7     245.4     267.5
    func   tt     clk        10745     157.1     187.4     218.1
    func   ff     clk        10745     126.9     150.7     180.2

The means equal those of the clock reports of the layout within 0.1 ps.
Run 040 gave 248.3 ps at SS. The integration notes now quote the clock
reports, whose least and greatest sink arrivals are midway arrivals like
the mean.

The static drop of the sign-off, which sets the top's share of the
supply budget, reads::

    drop/VDD  1.2393 % (at most 3), 8.67 mV at clkbuf_sram_10 (130.626, 162.27)
    drop/VSS  0.94714 % (at most 3), 6.63 mV at input6126 (2.43, 138.78)

The worst ``VDD`` point is an SRAM clock copy at the north end of the
current channel, and no longer at the west end of the window rows,
where run 030 found it.

4. Port slacks outside the make targets
=======================================

The per-interface figures of doc/integration.rst come from two more
sessions at SS and two at FF in the layout tool's timer, on one thread,
with the handed-off netlist and SPEF. The first read ``ime_func_ss.sdc`` or
``ime_func_ff.sdc`` and wrote the setup and hold slack of every port.
It gave the same worst slacks as the read-back (+41.4 ps setup at SS and
+10.5 ps hold at FF). The second read ``constraints/func.sdc`` with the
tree built, that is with the reference pins. Every input slack was the
same in both. The output slacks of the standalone file were 10.8 to 40.3
ps lower at SS and 6.2 to 22.4 ps lower at FF, where run 040 found up to
32.2 ps at SS. The largest loss at SS is on ``s_axi_rdata[6]``.

The first session at SS also reported both reset paths, which end at
the clear pins of the synchronizers::

    Startpoint: rst_n (input port)
    Endpoint: u_core_reset_sync/second_stage$_DFF_PN0_
              74.1   data arrival time
             829.2   slack (MET)

    Startpoint: s_axi_aresetn (input port)
    Endpoint: u_axi_reset_sync/second_stage$_DFF_PN0_
              98.4   data arrival time
             803.8   slack (MET)

5. Results
==========

The figures of the two hand-offs are compared below.

============================================  ====================  ====================
Figure                                        Run 040 (f744042)     Run 062 (3ab9f81)
============================================  ====================  ====================
Abstract pins agreeing with the DEF           606 of 606            606 of 606
GDS labels on their pins                      606 of 606            606 of 606
Worst view difference, 567 ports              0.7 ps                0.6 ps
Worst setup, SS, hand-off                     +27.1 ps              +41.4 ps
Worst setup, SS, sign-off                     +30.4 ps (run 009)    +44.3 ps (run 061)
Worst hold, FF, hand-off                      +10.8 ps              +10.5 ps
Worst hold, FF, sign-off                      +10.5 ps (run 009)    +9.8 ps (run 061)
Clock tree path of the SS view                217.7 to 306.7 ps     208.4 to 266.7 ps
Reference arrival, SS                         230.0 to 266.7 ps     231.1 to 273.5 ps
Output slack lost to the numbers, SS          5.2 to 32.2 ps        10.8 to 40.3 ps
M8 obstruction shapes in the abstract         205                   19
============================================  ====================  ====================

6. Not checked
==============

- No check was added or changed in this run, so no bad input was tried.
  The trials of run 040 (a view without its SPEF, a moved pin in the
  abstract, constraints without propagated clocks, a cut SPEF and a
  moved GDS label) stand, and they were not repeated on this layout.
- ``make check-handoff`` holds only the worst setup and hold slack to
  the sign-off record. The comparison by mode and corner in section 3
  was made by hand from the sign-off report.
- The view check leaves out the same 37 of the 604 signal and clock
  ports as in run 040: ``clk``, the 27 unread AXI inputs, the 5 constant
  ``res_data`` bits, ``scan_en``, ``test_mode`` and both resets.
- The shift mode has standalone constraints but no timing view.
- The abstract is compared with the DEF in its pins only, and the GDS in
  its extent and pin labels. The obstruction shapes above were counted,
  not compared with the layout.
- OpenSTA was not run on this layout. The port slacks of section 4 come
  from the layout tool's timer alone.
- ``build/handoff`` holds ``integration.rst`` and ``bus_plan.rst`` as
  they stood at commit 3ab9f81, with the figures of runs 040 and 020.
  The documents that carry the figures of this layout are copied in by
  the next ``make handoff``.
- The SRAM views exist at one corner, so every path through a macro is
  an estimate in the views and in the read-back.
