=======================================
Bandoneon-IME integration notes
=======================================

1 Block
=======

The ``ime`` block is one flat ASAP7 hard macro of 261.684 x 165.780 um
with its core 2.16 um inside the die. Release 2.0 is the 1.25 GHz grade.
It runs on ``clk`` at 800 ps at SS and makes its own register interface
clock ``axi_clk`` (1,600 ps) from it. The encoder stands its engines side
by side, and each passes its west neighbour's result bus to its east
neighbour on the crossing bus. Seven engines carry 4Kp60 at this grade
(specification, section 4.4).

The block is built by ``make final``, and its views by ``make handoff``,
which writes them to ``build/handoff`` and reads them back. ``make
check-handoff`` then times them in fresh sessions and holds the slacks to
a sign-off of the same layout. The 1.125 GHz part is release 1.2, which
is built from its own commit 99c6823 by ``make signoff`` there.

Release 2.0 has the function of release 1.2, with registers at the
streaming pins (section 3.4) and spare cells for later changes (section
12). Its layout was built anew at 800 ps. The layout, its views, its own
checks and its whole sign-off are run 120 (runs/120-signoff.rst), and
every figure of release 2.0 below comes from that run. Figures of
release 1.2 come from its layout and views of run 111
(runs/111-eco1-layout.rst) and its sign-off of run 112
(runs/112-signoff.rst).

1.1 Changes against release 1.2
-------------------------------

The changes that the top sees are listed below.

===============================  ==========================  ==========================  =======
Item                             Release 1.2                 Release 2.0                 Section
===============================  ==========================  ==========================  =======
``clk``, ``axi_clk``             888.9 ps, 1,777.8 ps        800 ps, 1,600 ps            4
Timing views                     Liberty and constraints of  new Liberty at SS, TT and   2, 10
                                 run 111                     FF, new constraints
Worst port setup slack, SS       28.4 ps (``nbr_in_*``)      27.2 ps (``nbr_in_*``)      5
Worst port hold slack, FF        14.9 ps (``nbr_in_*``)      11.5 ps (``nbr_in_*``)      5
Sign-off setup slack, SS         +17.8 ps                    +5.8 ps                     10
Sign-off hold slack, FF          +7.4 ps                     +7.4 ps                     10
Workload power at SS             120.2 mW                    133.6 mW                    8
Standard cells of that power     41.2 mW                     46.2 mW                     8
Static drop at SS, ``VDD``       2.19%, top keeps 0.81%      1.08%, top keeps 1.92%      8
Static drop at SS, ``VSS``       1.02%, top keeps 1.98%      0.96%, top keeps 2.04%      8
Registers at the streaming pins  none placed at the pins     every input and output      3.4
Search latency at the ports      10 cycles                   11 cycles                   3.4
Spare cells                      none                        36 islands of 20 cells      12
Standard cells of the layout     82,353                      85,723                      .
===============================  ==========================  ==========================  =======

The standard cells are counted in the finished netlist without fill and
taps (``make check-vt``). The power figures are those of the workload
run at SS in sign-off, split by ``scripts/power_split.py``.

1.2 What stays the same
-----------------------

The outline, every signal pin with its layer, direction and box, and
the M9 supply straps are those of release 1.2. ``make check-outline``
compares them with ``flow/outline_1.2.txt`` (the die, 604 pins and 95
straps), and the finished layout of run 120 has none missing and none
extra. The beat format, with the range edge flags in bits 20 and 19
(section 3.3), the protocol of every interface, the port budgets in
picoseconds, the effect of each reset and the 16 scan chains are also
the same. A top
can therefore hold either grade in the same slot with the same wiring,
and only the clocks and the timing views differ.

2 Views
=======

The hand-off views are listed below. Every view is made by make from the
committed flow and the finished database in ``build/final``.

================================  ================================================================
File                              Contents
================================  ================================================================
``ime.gds``                       Layout, with the SRAM macros as empty cells
``ime.lef``                       Abstract with pin shapes, supply straps and obstructions
``ime_ss.lib``                    Timing view at SS (0.63 V, 100 C), likewise ``ime_tt.lib`` and
                                  ``ime_ff.lib``
``ime.v``                         Flat netlist of the finished layout
``ime.spef``                      Parasitics of the finished layout, one set for all corners
``ime_MODE_CORNER.sdc``           Standalone constraints of mode ``func`` or ``shift`` at corner
                                  ``ss``, ``tt`` or ``ff``
``clock/clock_12_finish_*.txt``   Clock insertion delay, skew and port register spread at
                                  ``slow``, ``typical`` and ``fast``, with the clock pin of
                                  every sink in ``clock/clock_pins_12_finish_*.txt``
``bus_plan.rst``                  Bus plan of the block
``integration.rst``               This document
================================  ================================================================

The kit's extraction rules exist for one corner, so one SPEF serves all
three. It is extracted from the finished DEF by the open extractor with
the platform's rules and cut resistances, as sign-off extracts, and the
timing views are written from it and the flat netlist. The layout tool's own extraction,
which the flow repairs on, read the worst setup path 14.2 ps better than
sign-off (runs/122-handoff.rst). The constraints are generated by ``scripts/handoff_sdc.tcl`` from
the finished database and ``constraints/func.sdc`` or
``constraints/shift.sdc``. They source no file and test no flow variable.

3 Placement and pins
====================

3.1 Sides
---------

The pins sit on the die edge on M6 (west and east) and M5 (north and
south), and every interface keeps to one side. The sides are given below
with the pin counts of the abstract and the span of the pin centres
(abstract of run 120). Every signal pin has the same layer, direction
and box as in releases 1.0 to 1.2.

=====  ====  =====  ============================================  ====================
Side   Pins  Layer  Ports                                         Along the edge (um)
=====  ====  =====  ============================================  ====================
West   196   M6     ``ref_*`` (130), ``nbr_in_*`` (66)            20.0 to 52.0, 149.1
                                                                  to 157.4
North  130   M5     ``cur_*``                                     131.5 to 156.9
East   132   M6     ``res_*`` (66), ``nbr_out_*`` (66)            58.1 to 67.7, 149.1
                                                                  to 157.4
South  146   M5     ``s_axi_*``, ``clk``, ``rst_n``,              65.4 to 183.1
                    ``axi_phase``, ``scan_*``, ``test_mode``
=====  ====  =====  ============================================  ====================

``clk`` sits at x = 130.86 um on the south edge. The supply pins are the
M9 straps over the block (section 8).

3.2 Neighbouring engines
------------------------

An engine's ``nbr_out`` pins face the ``nbr_in`` pins of its east
neighbour over the same band of the edge (149.1 to 157.4 um), so the
engines can stand in one row at the same height. The bits are not in the
same order on both edges (1 of 64 data bits lines up), so the channel
between two engines must reorder them. A beat leaves ``nbr_out`` three
cycles after it entered at ``nbr_in``. The path from the last slice of
one engine to the first slice of the next is held by the 445 ps budgets
of both ports (section 5).

3.3 Result port
---------------

Each macroblock leaves the east port as four 64-bit beats on
``res_data``, two for each reference (specification, section 2.7).
Releases 1.2 and 2.0 set two range edge flags in the first beat of each
reference (beats 0 and 2), which tell mode decision that a best vector
lies on the edge of the search range. The flags are given below.

=====  ================  ====================================================
Bit    Flag              Set when
=====  ================  ====================================================
20     plain edge        the best plain vector has ``dx`` of -32 or +31, or
                         ``dy`` of -16 or +15
19     compensated edge  the best compensated vector (sent in beat 1 or 3)
                         has ``dx`` of -32 or +31, or ``dy`` of -16 or +15
=====  ================  ====================================================

Release 1.1 sends zeros in bits 20 and 19. Every other bit, the beat
order and the port budgets are the same in all three releases, so a beat
whose flags are zero reads the same in each. The crossing bus passes the
west neighbour's beats unchanged, flags included.

3.4 Port registers
------------------

Every input of the streaming interfaces enters a register placed at its
pins, and every output comes from a register placed at its pins. The
ready and valid outputs are their register ANDed with port copies of the
reset synchronizers on the same side, so they still fall as soon as a
reset is asserted. ``res_ready`` and ``nbr_out_ready`` stay live inputs,
because a beat leaves in the cycle in which its ready is high, and each
reaches the load enable of its output register through one gate. The
AXI ports keep the form of release 1.2. The registers are listed below
(specification, section 4.6).

=================  ===================================  =======================================
Interface          Registers at the pins                Ready or valid output
=================  ===================================  =======================================
``ref_*``          ``u_ref_port/pin_data``,             ``pin_ready``, west reset copies
                   ``pin_valid``
``cur_*``          ``u_cur_port/pin_data``,             ``pin_ready``, north reset copies
                   ``pin_valid``
``nbr_in_*``       ``u_crossing_west/entry_data``,      ``ready``, west reset copies
                   ``entry_valid``
``res_*``          ``u_result_queue/head_beat``         ``head_valid``, east reset copy
``nbr_out_*``      ``u_crossing_east/main_data``        ``main_valid``, east reset copy
=================  ===================================  =======================================

The registers lengthen only the current block's path into the search,
by one cycle. The result queue counts a pop one edge late, which is
felt only while the sink holds the queue full. The figures that the
testbench measures at the ports are given below (sign-off bench of run
120, release 1.2 from the specification, section 4.6).

==============================================  ===========  ===========
Figure                                          Release 1.2  Release 2.0
==============================================  ===========  ===========
Search latency (``search_latency_cycles``)      10           11
Cycles a macroblock (``mb_cycles``)             4,182        4,182
Crossing latency (``crossing_latency_cycles``)  3            3
==============================================  ===========  ===========

Search control sets ``ref_ready`` and ``cur_ready`` one edge ahead,
counting the beat in the pin register. The west crossing slice
holds a beat that cannot move on in a hold register behind its entry
register, and ``nbr_in_ready`` is high exactly when that register is
empty.

4 Clocks
========

4.1 Core clock
--------------

``clk`` drives every register through the block's own tree, which grows
from the pin. The registers on port paths hang on a branch of their own
under a root buffer, except those behind a clock gate. Each SRAM clock
pin is driven by a copy of the buffer one level above the leaf nearest
to it. The copy is of the leaf itself only where the SRAM pin, its wire
included, would otherwise be reached more than 50 ps before the latest
leaf. In the finished layout every one of the 16 SRAMs is driven from
the level above. The top must balance the registers that talk to the
block to the mean insertion delay given below. That mean is the
reference of every port budget.

The figures below come from the clock reports of the finished layout,
which are handed off in ``build/handoff/clock`` (``make check-clock``,
run 120). They are read on the extracted wires with the functional
constraints, and they will change when the layout is rebuilt. The clock
check holds the skew of each clock to 70 ps at SS, TT and FF, and the
registers on port paths to 40 ps of their own mean.

======  =======  ======  ==========  =========  =============  =========  ==============  ===========
Corner  Clock    Sinks   Least (ps)  Mean (ps)  Greatest (ps)  Skew (ps)  Port mean (ps)  Ports (ps)
======  =======  ======  ==========  =========  =============  =========  ==============  ===========
SS      clk      10,940  214.1       257.8      272.1          57.9       260.3           6.1
SS      axi_clk  111     248.1       250.1      258.1          10.0       250.1           8.0
TT      clk      10,940  157.4       190.4      205.5          48.1       196.9           8.4
TT      axi_clk  111     183.0       184.8      193.4          10.4       184.7           8.7
FF      clk      10,940  125.8       152.5      167.2          41.5       160.7           9.9
FF      axi_clk  111     146.1       147.7      156.2          10.1       147.6           8.6
======  =======  ======  ==========  =========  =============  =========  ==============  ===========

The sinks are the clock pins of the flops and SRAM macros. On ``clk``
16 of them are SRAMs and 36 are the spare flops (section 12). The
arrival at a sink is taken midway between its early and late arrival
under the 5% derates, so the derates do not count as skew. The mean is
that of every sink of the clock, taken from the per-pin reports. The
port mean is that of the registers on port paths (485 on ``clk`` and
107 on ``axi_clk``), and the last column gives how far the farthest of
them lies from it. The earliest sink of ``clk`` at every corner is an
SRAM of the statistics bank, and the latest is a flop of the west
crossing slice's hold register.

The timing views hold the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, which give 203.3 to 270.2 ps at
SS, 150.4 to 205.9 ps at TT and 120.8 to 169.0 ps at FF for a sharp
rising clock edge (views of run 128).

4.2 Register interface clock
----------------------------

``axi_clk`` is ``clk`` through the clock gate ``u_axi_clock_gate``, whose
enable is the input ``axi_phase``. The top must drive ``axi_phase`` high
in every second ``clk`` cycle from a register on ``clk``, within a 400 ps
budget. ``axi_clk`` then has the SDC edges 1, 2 and 5 of ``clk`` (625
MHz). The AXI master of the top must be clocked by a clock whose rising
edges are those same ``clk`` edges, since the block samples and drives
the AXI ports only at rising edges of ``clk`` that follow a cycle with
``axi_phase`` high. In the timing views the AXI ports are related to
``clk``, so a top that times against the views must give them a
multicycle of 2 for setup and 1 for hold. ``test_mode`` holds the gate
open.

5 Port budgets
==============

Every budget counts from the mean clock arrival at the block's
registers. It is the time that the top takes for its part of the path,
from that arrival on the launch side to the capture edge. The budgets
are the same in picoseconds as in release 1.2, so the block's own part
of each path is 88.9 ps shorter on ``clk`` and 177.8 ps shorter on
``axi_clk``. Each input and output has a load of 4 fF and a
BUFx2_ASAP7_75t_L driver in the constraints. The budgets of the
functional mode are listed below.

==============================================  =========  ===========
Ports                                           Clock      Budget (ps)
==============================================  =========  ===========
``ref_data``, ``ref_valid``, ``ref_ready``      clk        480
``nbr_in_data``, ``nbr_in_valid``,              clk        445
``nbr_in_ready``
``cur_data``, ``cur_valid``, ``cur_ready``      clk        355
``res_data``, ``res_valid``, ``res_ready``      clk        400
``nbr_out_data``, ``nbr_out_valid``,            clk        445
``nbr_out_ready``
``s_axi_*`` except ``s_axi_aresetn``            axi_clk    710
``axi_phase``                                   clk        400
``scan_in``, ``scan_en``, ``test_mode``,        clk        400
``scan_out``
==============================================  =========  ===========

Every -min delay is 0. In the shift mode every port but the resets has a
budget of 4,000 ps against a 10 ns ``clk``.

The standalone constraints hold each budget as a plain number from the
ideal clock edge. An input delay is the budget plus the late arrival of
the reference register for -max and its early arrival for -min, and an
output delay is the budget less the early arrival for -max and less the
late arrival for -min. The reference register is the one nearest the
mean arrival. Its arrivals are given below (constraints of run 126),
and ``make handoff`` writes them anew for every layout.

======  =======  ==========  =========
Corner  Clock    Early (ps)  Late (ps)
======  =======  ==========  =========
SS      clk      239.2       282.3
SS      axi_clk  72.0        135.9
TT      clk      177.6       208.3
TT      axi_clk  53.4        99.4
FF      clk      142.8       166.7
FF      axi_clk  42.6        78.9
======  =======  ==========  =========

For ``axi_clk`` the numbers leave out the latency up to the clock gate,
because the timer already adds it to every port of a generated clock.
The numbers of the functional mode that result are listed below.

===============================================  =======  ========  ========  ========
Ports                                            Delay    SS (ps)   TT (ps)   FF (ps)
===============================================  =======  ========  ========  ========
``ref_data``, ``ref_valid``                      in max   762.3     688.3     646.7
``nbr_in_data``, ``nbr_in_valid``,               in max   727.3     653.3     611.7
``nbr_out_ready``
``cur_data``, ``cur_valid``                      in max   637.3     563.3     521.7
``res_ready``, ``axi_phase``, ``scan_in``,       in max   682.3     608.3     566.7
``scan_en``, ``test_mode``
Inputs on ``clk``                                in min   239.2     177.6     142.8
``s_axi_*`` inputs                               in max   845.9     809.4     788.9
``s_axi_*`` inputs                               in min   72.0      53.4      42.6
``ref_ready``                                    out max  240.8     302.4     337.2
``nbr_in_ready``, ``nbr_out_data``,              out max  205.8     267.4     302.2
``nbr_out_valid``
``cur_ready``                                    out max  115.8     177.4     212.2
``res_data``, ``res_valid``, ``scan_out``        out max  160.8     222.4     257.2
Outputs on ``clk``                               out min  -282.3    -208.3    -166.7
``s_axi_*`` outputs                              out max  638.0     656.6     667.4
``s_axi_*`` outputs                              out min  -135.9    -99.4     -78.9
===============================================  =======  ========  ========  ========

The shift-mode files are built in the same way from the 4,000 ps budget.
A number carries no reconvergence credit between the outside and the
block's tree, so the output slacks are lower than with the reference
pins of the project's own constraints, while the input slacks are the
same. The power recovery after routing judges every path to an output
without that credit, as these constraints time it.

The spare time on each interface beyond its budget is given below as
the worst port slack of the hand-off netlist and SPEF under the
standalone constraints (``scripts/port_slacks.tcl`` through ``make
port-slacks``, run 126). Setup counts at SS and hold at FF, with the
other corner beside each. Release 1.2 is given at 888.9 ps (``make
eco1-port-slacks``, run 111). A top that misses a budget by less than
this still meets timing at the block's registers.

====================================  ========  ========  ========  ========  ===========  ===========
Ports                                 Setup SS  Setup FF  Hold FF   Hold SS   Release 1.2  Release 1.2
                                      (ps)      (ps)      (ps)      (ps)      setup SS     hold FF
====================================  ========  ========  ========  ========  ===========  ===========
``ref_*``                             37.0      152.3     16.2      68.4      35.8         22.0
``nbr_in_*``                          27.2      161.8     11.5      48.0      28.4         14.9
``cur_*``                             30.2      213.2     27.6      85.7      31.8         17.5
``res_*``                             40.8      205.7     25.3      62.6      40.3         26.3
``nbr_out_*``                         40.0      176.5     26.1      47.3      29.1         20.9
``s_axi_*`` except ``s_axi_aresetn``  144.5     515.9     14.8      30.1      142.4        16.4
``axi_phase``                         124.0     230.4     73.9      138.8     263.1        52.0
``scan_in``, ``scan_out``             84.0      208.3     15.2      44.8      175.9        18.5
====================================  ========  ========  ========  ========  ===========  ===========

The hold slacks count beyond the 10 ps hold uncertainty of the
constraints, so every port keeps at least 11.5 ps of hold at FF on top
of it. The worst setup port of the streaming interfaces is a data input
on ``ref_*`` and ``nbr_in_*`` and the ready on ``cur_*``, ``res_*`` and
``nbr_out_*``. A top that needs more time on these ports must take it
from its own part of the budget.

6 Resets
========

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer on their own clock, two edges after the input
rises. Each ready and valid output is gated by a copy of these
synchronizers on its own side of the block (section 3.4). Their
assertion is bounded to one core period from the port
(``set_max_delay -ignore_clock_latency``), and their release needs no hold
check. What each reset does alone is listed below.

===================  ============================================================
Reset                Effect
===================  ============================================================
``rst_n``            Ends the running row and empties the engine, the result
                     queue and the crossing slices (up to 8 result and 6 crossing
                     beats are lost). Drops ``ref_ready``, ``cur_ready``,
                     ``nbr_in_ready``, ``res_valid`` and ``nbr_out_valid``.
                     Clears ``MB_COUNT``, the sequence bit and the command buffer.
                     The registers, the statistics memories and ``axi_clk`` keep
                     running, and a statistics read or a ``ROW_CMD`` write gets
                     SLVERR.
``s_axi_aresetn``    Returns the registers to their defaults, clears the command
                     buffer and holds the AXI ready outputs low. The row ends at
                     the next macroblock boundary, after the running macroblock
                     has sent its four result beats. The crossing bus, the result
                     queue and the core clock keep running.
===================  ============================================================

After ``rst_n`` is released, ``nbr_in_ready`` rises at the next edge,
while ``ref_ready`` and ``cur_ready`` wait for the next row command.

The timing views hold each reset as a setup arc to ``clk``, which
includes the block's clock latency, and not as the one-period bound. A
top that times against the views must keep the bound with a
``set_max_delay`` of its own to the block's reset pins. Of the 800 ps
the block takes 400.1 ps from ``rst_n`` and 243.7 ps from
``s_axi_aresetn`` at SS, in both cases to the west copy of the
synchronizer, which leaves recovery slacks of 423.6 and 584.7 ps
(sign-off timing of run 120). In release 1.2, which had no port copies,
the same paths took 83.7 and 82.2 ps (run 111).

7 Scan and test mode
====================

Full scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
by location after global placement. The shift mode runs ``clk`` at 100
MHz with ``scan_en`` and ``test_mode`` high, and ``test_mode`` holds every
clock gate open, so the AXI registers shift on ``clk`` too. The reset
synchronizers, their port copies and the spare flops are off the chains.
The chains of the finished layout are listed below
(``build/place/scan_chains.txt``, which ``make scan-shift`` shifted
through the netlist of run 120 with 0 of 362,505 flop states wrong).

=================================  =========  =====================
Chains                             Flops      Output
=================================  =========  =====================
1, 3, 5, 7, 8, 10, 12, 14 and 15   687 each   inverted
0, 2, 4, 6, 9, 11 and 13           686 each   as shifted in
=================================  =========  =====================

Every scan flop drives QN, so a bit inverts once at each flop of its
chain. The chains are stitched anew when the layout is rebuilt, and
``build/place/scan_chains.txt`` then gives their order. Only the shift
mode is constrained, so capture at speed is not timed.

8 Supply
========

``VDD`` and ``VSS`` are pins on M9, 1.2 um wide and running north to
south from y = 2.15 um to 163.63 um. ``VSS`` has 47 straps at a 5.4 um
pitch, the first starting at x = 6.215 um. ``VDD`` has 48 straps, 47 of
them 2.7 um east of the ``VSS`` straps with the first starting at x =
8.915 um, and one more on the west core edge from x = 2.16 um to 3.36
um. They are those of release 1.2 (``make check-outline``, run 120).
The top feeds them by M9 straps that continue them at the same places,
or by bumps on them.

Below each M9 strap the block carries an M8 strap of the same outline and
net. Every rail and SRAM supply stripe is joined by a via stack to each
strap of its net that crosses it, so a rail is fed every 5.4 um.

The static drop limit is 3% of the supply per rail at SS (0.63 V, 100
C), that is 18.9 mV. Sign-off fed the block over its own M9 pins with
the workload's activity, which draws 133.6 mW at SS (46.2 mW of it in
the standard cells and 87.4 mW in the SRAMs), and measured the drops
below (run 120). What remains of the 3% is the share of the top's grid
up to the block's pins, the straps above the block included.

=====  ===================  ====================================  ===================
Rail   Block, at SS         Worst point                           Top's share, at SS
=====  ===================  ====================================  ===================
VDD    1.08% (6.80 mV)      ``clkbuf_sram_10`` at (29.268,        1.92% (12.1 mV)
                            125.01)
VSS    0.96% (6.06 mV)      ``clkbuf_sram_7`` at (25.974, 99.36)  2.04% (12.8 mV)
=====  ===================  ====================================  ===================

Both points are SRAM clock buffers in the window logic column. Release
1.2 gave 2.19% on ``VDD`` and 1.02% on ``VSS`` at 120.2 mW (run 111),
which left the top 0.81% and 1.98%.

The straps over the window bank carry the most current at SS. Summed
over the M9 to M8 vias of each strap in the sign-off current maps of
run 120, the most on each net is 24.0 mA on the ``VDD`` strap at x =
8.915 um (149 uA per um of strap) and 26.9 mA on the ``VSS`` strap at
x = 38.615 um (166 uA per um), of 212.0 mA in all. With M8 under M9 a
strap has 0.167 ohm/um. A strap fed by the top every 20 um therefore
drops up to 1.24 mV on ``VDD`` and 1.39 mV on ``VSS`` at SS between its
feeds.

9 Keep-outs and layers
======================

No layer is left free over the block, since the block routes signals on
M2 to M7, carries its supply straps on M8 under the M9 straps (section
8) and has its supply pins on M9. Top-level wires must therefore pass
around the block, and the top must place a routing blockage of its own
over the die on M1 to M9. The abstract alone does not keep them out,
because it obstructs each layer only where the block has metal, with
gaps between the shapes. Its obstructions cover the share of the die
given below (abstract of run 120).

======  ======  ========
Layer   Shapes  Coverage
======  ======  ========
M1      38      92%
M2      371     94%
M3      5,893   75%
M4      2,199   82%
M5      6,851   61%
M6      2,929   65%
M7      5,235   48%
M8      84      94%
M9      65      94%
======  ======  ========

The coverage is the area of the union of each layer's obstruction
shapes over the die area. The same count on the abstract of run 111
gives the figures of release 1.2 on every layer.

The block has no halo of its own, and the 2.16 um between its core and
its die edge holds no cells.

10 Timing views
===============

Each corner's view is written by the open timer that sign-off uses
(OpenSTA), in a session of its own, from the flat netlist, the SPEF and
the standalone functional constraints without the port drivers. The
clock-to-output arcs are nominal, so the top applies its own 5% derates
to the block instance as to any cell. The setup and hold arcs already
hold the block's derates, clock uncertainty excluded. With an ideal
clock at the top, the timer takes the tree delay of ``clk`` off the
view's arcs, so the top must propagate its clock into the block's pin to
see the block's own insertion delay.

The timer's view writer leaves out three things that the views must
hold, and the flow puts them in (``scripts/handoff_view.tcl`` and
``scripts/handoff_view_adjust.py``):

- The writer relates a clock's arcs to the block pins that the clock is
  defined on, and ``axi_clk`` is defined inside the block, so its ports
  would have no arcs. The session deletes ``axi_clk`` and times its
  registers on ``clk`` through their gate, so the AXI ports have arcs
  to ``clk``.
- The writer sets every derate aside. Each setup and hold arc is moved
  by the difference between the port's slack without and with the
  derates, taken in the same session.
- The writer keeps the latest clock-to-output time alone and moves it
  with the load as a lumped capacitance. Each output arc is placed on
  the nominal latest time of the netlist at the load of the
  constraints, and a copy is placed on the earliest time. The copy
  carries ``sdf_cond : "1'b1"``, because the timer otherwise joins two
  arcs of one type between the same pins.

The largest moves of release 2.0 are listed below (run 128). At every
corner the largest check move is on the setup arc of
``s_axi_wdata[5]`` and the largest output move on an ``s_axi_rdata``
bit.

======  ==================  ====================
Corner  Check arc (ps)      Output arc (ps)
======  ==================  ====================
SS      42.05               6.98
TT      28.84               4.76
FF      21.45               3.57
======  ==================  ====================

Away from the 4 fF of the constraints, the output arcs follow the
writer's lumped slope, which reads a larger load later than the netlist
does through the output wire.

``make handoff`` reads each view back in the same timer under the same
constraints and compares it with the routed netlist at all 567 ports
that are timed against a clock, within 2 ps. Ports that drive nothing
or are held by case analysis are left out. Every figure agrees within 0.05 ps at every corner. Note that the
derate and output moves are taken from the same netlist, so the
read-back confirms them at the input delays and loads of the
constraints only. ``s_axi_arvalid`` has 96.9 ps of hold at SS on the
views and on the netlist, as in sign-off. The layout tool's timer had
given it 79.1 ps and its views 76.1 ps (runs 122 and 128).

``make check-handoff`` then times the netlist with the SPEF under the
standalone constraints of each mode and corner in the same timer and
compares the worst slacks with the sign-off record, within 5 ps. Its
figures are listed below (run 128). The worst setup and hold slacks
equal sign-off's.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +5.8        +18.6
func    TT      +112.3      +13.5
func    FF      +152.4      +7.4
shift   SS      +423.6      +18.6
shift   TT      +550.1      +13.5
shift   FF      +619.9      +8.2
======  ======  ==========  =========

The worst functional setup path at SS lies inside the block, from search
control to the ready register of the reference port, and every port
keeps more (section 5). The shift-mode setup figures are the recovery
of ``rst_n``.

11 Estimates
============

The SRAM macros have typical timing views only. Every view and every
constraint file therefore uses the same SRAM timing at SS, TT and FF,
and the constraints derate the SRAM cells by 10% each way to cover the
corners that they lack. Paths that start or end at a macro are
estimates at every corner, and so are the macro power and its share of
the static drop.

12 Later changes and spare cells
================================

A functional change to release 2.0 is made as an ECO on its finished
layout (``make eco``, specification section 9). An ECO keeps the
floorplan, placement, clock tree, pins and supply grid, so sections 3
and 8 hold for it unchanged, while its views, constraints and figures
are handed off anew. Release 1.2 was the first ECO, the range edge flags
on the layout of release 1.1.

A metal-only change keeps every cell and connects the pins of spare
cells to the nets of the change on the metal and via layers alone. The
spares stand in islands on a square grid of 24.3 um, so that a change
adds at most 50 um of wire (about 55 ps), which keeps it within the
80 ps, a tenth of the period, that a metal-only change may add
(specification, section 6.5). Each island fills part of one row around
its grid point and holds the cells below, all LVT.

==========  =====
Cell        Count
==========  =====
INVx1       3
INVx2       1
BUFx2       2
NAND2x1     3
NOR2x1      3
AOI21x1     2
OAI21x1     2
AO22x1      2
DFFHQNx1    1
TIELOx1     1
All         20
==========  =====

Every input is tied low through the island's TIELO cell and every output
is open. The flop's clock pin is on ``clk`` and its data input is tied.
The islands are fixed before global placement and no repair touches
them. The 36 islands (720 cells) of run 120 are listed below by grid row
(``build/place/reports/spares.txt``), and within a row their grid
points lie 24.3 um apart. No island stands where it would
meet a macro, the window logic column, the current channel, the
multiplier strip or the statistics channel.

=====  ========  =============================================  =======
Row    y (um)    Grid points, x (um)                            Islands
=====  ========  =============================================  =======
0      22.14     70.09 to 191.59                                6
1      46.44     70.09 to 240.19                                8
2      70.74     70.09 to 240.19                                8
3      95.04     70.09 to 240.19                                8
4      119.34    70.09, 215.89 and 240.19                       3
5      143.64    70.09, 215.89 and 240.19                       3
=====  ========  =============================================  =======

13 Release 2.1
==============

Release 2.1 is release 2.0 with the result stall flags in ``STATUS``
bits 3 and 4 and the revision 0x02 in ``ID`` (interface, section 4.3),
made as a metal-only change on the layout of release 2.0 (specification,
section 6.6). Everything that sections 1 to 12 give for release 2.0
holds for it, except the items below.

==============================  ==============================  ==============================
Item                            Release 2.0                     Release 2.1
==============================  ==============================  ==============================
``ID``                          0x494D4501                      0x494D4502
``STATUS`` bits 4 and 3         read as zero                    result stall flags
Cells, places, thresholds       release 2.0                     the same, none added or moved
Changed masks                   .                               M2 to M5 and V1 to V4
Scan chains 11 and 13           686 flops                       687 flops, with a flag flop
Timing views, SPEF, netlist     release 2.0                     written anew, ``build/eco1``
==============================  ==============================  ==============================

The 1.125 GHz part, release 1.2, keeps ``ID`` 0x494D4501 and reads
``STATUS`` bits 4 and 3 as zero. Firmware tells the parts apart by the
revision in ``ID`` bits 7:0.

The change takes 34 of the 720 spare cells, from the three islands
below, and leaves 650 free.

===============  =====================================================  ====
Island           Cells taken                                            Left
===============  =====================================================  ====
spare_r2_c8      DFFHQNx1, 3 NAND2x1, 2 NOR2x1, 2 AOI21x1, AO22x1,      5
                 BUFx2, 3 INVx1, INVx2
spare_r1_c8      DFFHQNx1, NAND2x1, NOR2x1, 2 AO22x1, BUFx2, 3 INVx1    10
spare_r0_c7      2 NAND2x1, 2 NOR2x1, 2 OAI21x1, 2 AO22x1, 3 INVx1      8
every other      none                                                   19
===============  =====================================================  ====

The views of release 2.1 are built by ``make handoff
HANDOFF_FINAL_DIR=build/eco1/final HANDOFF_DIR=build/eco1/handoff
HANDOFF_RECORD=ime_1250_eco1``, which ``make signoff`` runs, and are read
back as those of release 2.0 are (section 10).
