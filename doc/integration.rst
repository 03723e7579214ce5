=======================================
Bandoneon-IME integration notes
=======================================

1 Block
=======

The ``ime`` block is one flat ASAP7 hard macro of 261.684 x 165.780 um
with its core 2.16 um inside the die. Release 2.2 is the 1.25 GHz grade.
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

Release 2.2 has the function of release 1.2 with registers at the
streaming pins (section 3.4), spare cells for later changes (section
12), the result stall flags of release 2.1 and three mends (section 13).
It is a new layout at 800 ps of the sources of release 2.0 with the
patches of releases 2.1 and 2.2, which make applies to a copy in
``build/sources``, and it keeps the floorplan, outline, pins, supply
grid and spare islands of release 2.0. The layout is run 133
(runs/133-r22-layout.rst). Run 134 (runs/134-signoff.rst) built it again
from a clean checkout with the same DEF, with its views, its own checks
and its whole sign-off, and every figure of release 2.2 below comes from
that run. Figures of release 1.2 come from its layout and views of run
111 (runs/111-eco1-layout.rst) and its sign-off of run 112
(runs/112-signoff.rst).

1.1 Changes against release 1.2
-------------------------------

The changes that the top sees are listed below.

===============================  ==========================  ==========================  =======
Item                             Release 1.2                 Release 2.2                 Section
===============================  ==========================  ==========================  =======
``clk``, ``axi_clk``             888.9 ps, 1,777.8 ps        800 ps, 1,600 ps            4
Timing views                     Liberty and constraints of  new Liberty at SS, TT and   2, 10
                                 run 111                     FF, new constraints
Worst port setup slack, SS       28.4 ps (``nbr_in_*``)      10.8 ps (``nbr_in_*``)      5
Worst port hold slack, FF        14.9 ps (``nbr_in_*``)      14.3 ps (``nbr_in_*``)      5
Sign-off setup slack, SS         +17.8 ps                    +10.8 ps                    10
Sign-off hold slack, FF          +7.4 ps                     +7.3 ps                     10
Workload power at SS             120.2 mW                    134.8 mW                    8
Standard cells of that power     41.2 mW                     47.3 mW                     8
Static drop at SS, ``VDD``       2.19%, top keeps 0.81%      0.99%, top keeps 2.01%      8
Static drop at SS, ``VSS``       1.02%, top keeps 1.98%      1.28%, top keeps 1.72%      8
Registers at the streaming pins  none placed at the pins     every input and output      3.4
Search latency at the ports      10 cycles                   11 cycles                   3.4
``ID``                           0x494D4501                  0x494D4502                  13
``STATUS`` bits 4 and 3          read as zero                result stall flags          13
Other domain's reset             taken directly              through a two-stage         6
                                                             synchronizer
Spare cells                      none                        36 islands of 20 cells      12
Standard cells of the layout     82,353                      87,202                      .
===============================  ==========================  ==========================  =======

The standard cells are counted in the finished netlist without fill and
taps (``make check-vt``). The power figures are those of the workload
run at SS in sign-off, split by ``scripts/power_split.py``.

1.2 What stays the same
-----------------------

The outline, every signal pin with its layer, direction and box, and
the M9 supply straps are those of release 1.2. ``make check-outline``
compares them with ``flow/outline_1.2.txt`` (the die, 604 pins and 95
straps), and the finished layout of run 134 has none missing and none
extra. The beat format, with the range edge flags in bits 20 and 19
(section 3.3), the protocol of every interface, the port budgets in
picoseconds, the effect of each reset and the 16 scan chains are also
the same. A top
can therefore hold either grade in the same slot with the same wiring.
Only the clocks, the timing views, the reset edges of section 6 and the
register changes of section 13 differ.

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
which the flow repairs on, read the worst setup slack 1.6 ps higher than
sign-off (run 133), and 14.2 ps higher in release 2.0
(runs/122-handoff.rst). The constraints are generated by ``scripts/handoff_sdc.tcl`` from
the finished database and ``constraints/func.sdc`` or
``constraints/shift.sdc``. They source no file and test no flow variable.

3 Placement and pins
====================

3.1 Sides
---------

The pins sit on the die edge on M6 (west and east) and M5 (north and
south), and every interface keeps to one side. The sides are given below
with the pin counts of the abstract and the span of the pin centres
(abstract of run 134). Every signal pin has the same layer, direction
and box as in releases 1.0 to 2.1.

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
between two engines must reorder them. A beat taken at ``nbr_in`` at
edge ``t`` raises ``nbr_out_valid`` at edge ``t + 2`` and leaves
``nbr_out`` at edge ``t + 3``, so ``crossing_latency_cycles`` (the edges
from the ``nbr_in`` handshake to the ``nbr_out`` handshake of the beat)
is 3. The path from the last slice of
one engine to the first slice of the next is held by the 445 ps budgets
of both ports (section 5).

3.3 Result port
---------------

Each macroblock leaves the east port as four 64-bit beats on
``res_data``, two for each reference (specification, section 2.7).
Releases 1.2 to 2.2 set two range edge flags in the first beat of each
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
order and the port budgets are the same in every release, so a beat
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
134, release 1.2 from the specification, section 4.6).

==============================================  ===========  ===========
Figure                                          Release 1.2  Release 2.2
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
run 134). They are read on the extracted wires with the functional
constraints, and they will change when the layout is rebuilt. The clock
check holds the skew of each clock to 70 ps at SS, TT and FF, and the
registers on port paths to 40 ps of their own mean.

======  =======  ======  ==========  =========  =============  =========  ==============  ===========
Corner  Clock    Sinks   Least (ps)  Mean (ps)  Greatest (ps)  Skew (ps)  Port mean (ps)  Ports (ps)
======  =======  ======  ==========  =========  =============  =========  ==============  ===========
SS      clk      10,944  215.2       251.5      271.1          55.9       258.1           13.1
SS      axi_clk  113     244.3       252.4      255.5          11.2       252.4           8.1
TT      clk      10,944  162.0       186.7      200.8          38.8       194.4           12.3
TT      axi_clk  113     180.6       187.9      189.7          9.2        187.9           7.4
FF      clk      10,944  132.0       150.0      164.5          32.4       158.2           12.1
FF      axi_clk  113     144.6       151.6      153.8          9.2        151.6           7.0
======  =======  ======  ==========  =========  =============  =========  ==============  ===========

The sinks are the clock pins of the flops and SRAM macros. On ``clk``
16 of them are SRAMs and 36 are the spare flops (section 12). The
arrival at a sink is taken midway between its early and late arrival
under the 5% derates, so the derates do not count as skew. The mean is
that of every sink of the clock, taken from the per-pin reports. The
port mean is that of the registers on port paths (485 on ``clk`` and
107 on ``axi_clk``), and the last column gives how far the farthest of
them lies from it. The earliest sink of ``clk`` at every corner is an
SRAM of the current buffer. The latest is a slot address flop of the
window buffer at SS and a data register of the reference port at TT and
FF.

The timing views hold the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, which give 202.3 to 268.0 ps at
SS, 153.3 to 199.9 ps at TT and 125.6 to 164.6 ps at FF for a sharp
rising clock edge (views of run 134).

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
mean arrival. Its arrivals are given below (constraints of run 134),
and ``make handoff`` writes them anew for every layout.

======  =======  ==========  =========
Corner  Clock    Early (ps)  Late (ps)
======  =======  ==========  =========
SS      clk      231.7       273.6
SS      axi_clk  80.9        145.6
TT      clk      173.0       202.5
TT      axi_clk  60.7        107.5
FF      clk      139.5       162.6
FF      axi_clk  49.9        85.9
======  =======  ==========  =========

For ``axi_clk`` the numbers leave out the latency up to the clock gate,
because the timer already adds it to every port of a generated clock.
The numbers of the functional mode that result are listed below.

===============================================  =======  ========  ========  ========
Ports                                            Delay    SS (ps)   TT (ps)   FF (ps)
===============================================  =======  ========  ========  ========
``ref_data``, ``ref_valid``                      in max   753.6     682.5     642.6
``nbr_in_data``, ``nbr_in_valid``,               in max   718.6     647.5     607.6
``nbr_out_ready``
``cur_data``, ``cur_valid``                      in max   628.6     557.5     517.6
``res_ready``, ``axi_phase``, ``scan_in``,       in max   673.6     602.5     562.6
``scan_en``, ``test_mode``
Inputs on ``clk``                                in min   231.7     173.0     139.5
``s_axi_*`` inputs                               in max   855.6     817.5     795.9
``s_axi_*`` inputs                               in min   80.9      60.7      49.9
``ref_ready``                                    out max  248.3     307.0     340.5
``nbr_in_ready``, ``nbr_out_data``,              out max  213.3     272.0     305.5
``nbr_out_valid``
``cur_ready``                                    out max  123.3     182.0     215.5
``res_data``, ``res_valid``, ``scan_out``        out max  168.3     227.0     260.5
Outputs on ``clk``                               out min  -273.6    -202.5    -162.6
``s_axi_*`` outputs                              out max  629.1     649.3     660.1
``s_axi_*`` outputs                              out min  -145.6    -107.5    -85.9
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
port-slacks``, run 134). Setup counts at SS and hold at FF, with the
other corner beside each. Release 1.2 is given at 888.9 ps (``make
eco1-port-slacks``, run 111). A top that misses a budget by less than
this still meets timing at the block's registers.

====================================  ========  ========  ========  ========  ===========  ===========
Ports                                 Setup SS  Setup FF  Hold FF   Hold SS   Release 1.2  Release 1.2
                                      (ps)      (ps)      (ps)      (ps)      setup SS     hold FF
====================================  ========  ========  ========  ========  ===========  ===========
``ref_*``                             20.3      140.1     22.0      77.6      35.8         22.0
``nbr_in_*``                          10.8      161.9     14.3      54.0      28.4         14.9
``cur_*``                             22.7      217.1     24.7      73.8      31.8         17.5
``res_*``                             48.9      206.8     26.2      67.3      40.3         26.3
``nbr_out_*``                         26.4      163.9     22.5      50.4      29.1         20.9
``s_axi_*`` except ``s_axi_aresetn``  107.3     496.4     20.8      50.0      142.4        16.4
``axi_phase``                         116.8     223.6     83.8      150.3     263.1        52.0
``scan_in``, ``scan_out``             67.6      219.9     14.6      38.9      175.9        18.5
====================================  ========  ========  ========  ========  ===========  ===========

The hold slacks count beyond the 10 ps hold uncertainty of the
constraints, so every port keeps at least 14.3 ps of hold at FF on top
of it. The worst setup port of the streaming interfaces is a data input
on ``nbr_in_*`` and the ready on ``ref_*``, ``cur_*``, ``res_*`` and
``nbr_out_*``. A top that needs more time on these ports must take it
from its own part of the budget.

6 Resets
========

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer on their own clock, two edges after the input
rises. Each ready and valid output is gated by a copy of these
synchronizers on its own side of the block (section 3.4), so it falls as
soon as a reset input falls. Their
assertion is bounded to one core period from the port
(``set_max_delay -ignore_clock_latency``), and their release needs no hold
check. ``rst_n`` must stay low for at least four ``clk`` cycles, or a
``ROW_CMD`` written as it falls may start its row (block specification,
section 5.2). What each reset does alone is listed below.

===================  ============================================================
Reset                Effect
===================  ============================================================
``rst_n``            Ends the running row and empties the engine, the result
                     queue and the crossing slices (up to 8 result and 6 crossing
                     beats are lost). Drops ``ref_ready``, ``cur_ready``,
                     ``nbr_in_ready``, ``res_valid`` and ``nbr_out_valid``.
                     Clears ``MB_COUNT``, the sequence bit, the command buffer
                     and both result stall flags. The registers, the statistics
                     memories and ``axi_clk`` keep running, and while the
                     register side sees the reset a statistics read or a
                     ``ROW_CMD`` write gets SLVERR.
``s_axi_aresetn``    Returns the registers to their defaults, clears the command
                     buffer and holds the AXI ready outputs low. The row ends at
                     the next macroblock boundary, after the running macroblock
                     has sent its four result beats. The crossing bus, the result
                     queue and the core clock keep running, and the result stall
                     flags keep their values.
===================  ============================================================

Each domain takes the other's reset through a two-stage synchronizer on
its own clock (``reset_crossing``), so the other domain sees it two
edges late (block specification, section 5.2). Where a reset falls in
the setup window of an edge, it may be seen one edge later. The register
side sees a core reset from the second ``axi_clk`` edge after ``rst_n``
falls to the second ``axi_clk`` edge after the core's release, and
``STATUS`` bit 2 shows it. A ``ROW_CMD`` write or a statistics read
whose handshake falls at the first or second ``axi_clk`` edge after
``rst_n`` falls is taken, and the command is then dropped and the read
answered with SLVERR (interface, section 4.1). Search control sees an
AXI reset from the second ``clk`` edge after ``s_axi_aresetn`` falls to
the second ``clk`` edge after the AXI domain's release, and a row
command written after the release waits in the buffer until then. The
readies and valids at the pins keep their own gates (section 3.4) and do
not wait for these synchronizers.

After ``rst_n`` is released, ``nbr_in_ready`` rises at the third ``clk``
edge after ``rst_n`` rises, so an ``nbr_in`` beat is first taken at the
fourth (interface, section 5). ``ref_ready`` and ``cur_ready`` wait for
the next row command. When either reset ends a row, the fetch unit and
the current block source must withdraw any beat that they offer and
start the next row at beat 0 of the row start fill. The block cannot
tell a stale beat from a new one, so firmware must have both sources
flushed before it writes the next ``ROW_CMD`` (block specification,
section 5.2).

The timing views hold each reset as a setup arc to ``clk``, which
includes the block's clock latency, and not as the one-period bound. A
top that times against the views must keep the bound with a
``set_max_delay`` of its own to the block's reset pins. Of the 800 ps
the block takes 379.1 ps from ``rst_n`` and 228.0 ps from
``s_axi_aresetn`` at SS, in both cases to the west copy of the
synchronizer, which leaves recovery slacks of 451.0 and 600.9 ps
(sign-off timing of run 134). In release 1.2, which had no port copies,
the same paths took 83.7 and 82.2 ps (run 111).

7 Scan and test mode
====================

Full scan uses 16 chains from ``scan_in[k]`` to ``scan_out[k]``, stitched
by location after global placement. The shift mode runs ``clk`` at 100
MHz with ``scan_en`` and ``test_mode`` high, and ``test_mode`` holds every
clock gate open, so the AXI registers shift on ``clk`` too. The reset
synchronizers, their port copies, the reset crossings and the spare
flops are off the chains. The chains of the finished layout are listed
below (``build/place/scan_chains.txt``, which ``make scan-shift``
shifted through the netlist of run 134 with 0 of 362,571 flop states
wrong).

=======================================  =========  =====================
Chains                                   Flops      Output
=======================================  =========  =====================
1, 2, 4, 5, 7, 8, 10, 11, 13, 14 and 15  687 each   inverted
0, 3, 6, 9 and 12                        686 each   as shifted in
=======================================  =========  =====================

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
um. They are those of release 1.2 (``make check-outline``, run 134).
The top feeds them by M9 straps that continue them at the same places,
or by bumps on them.

Below each M9 strap the block carries an M8 strap of the same outline and
net. Every rail and SRAM supply stripe is joined by a via stack to each
strap of its net that crosses it, so a rail is fed every 5.4 um.

The static drop limit is 3% of the supply per rail at SS (0.63 V, 100
C), that is 18.9 mV. Sign-off fed the block over its own M9 pins with
the workload's activity, which draws 134.8 mW at SS (47.3 mW of it in
the standard cells and 87.4 mW in the SRAMs), and measured the drops
below (run 134). What remains of the 3% is the share of the top's grid
up to the block's pins, the straps above the block included.

=====  ===================  ======================================  ===================
Rail   Block, at SS         Worst point                             Top's share, at SS
=====  ===================  ======================================  ===================
VDD    0.99% (6.22 mV)      ``clkbuf_4_2__f_clk`` at (29.376,       2.01% (12.7 mV)
                            139.59)
VSS    1.28% (8.06 mV)      ``input5909`` at (2.43, 138.78)         1.72% (10.8 mV)
=====  ===================  ======================================  ===================

The ``VDD`` point is a buffer of the ``clk`` tree one level above the
leaves, in the region of the west crossing slice, and the ``VSS`` point
is the input buffer of ``nbr_in_data[63]`` at the west core edge. Release
1.2 gave 2.19% on ``VDD`` and 1.02% on ``VSS`` at 120.2 mW (run 111),
which left the top 0.81% and 1.98%.

The straps over the window bank carry the most current at SS. Summed
over the M9 to M8 vias of each strap in the sign-off current maps of
run 134, the most on each net is 24.1 mA on the ``VDD`` strap at x =
8.915 um (149 uA per um of strap) and 26.7 mA on the ``VSS`` strap at
x = 38.615 um (166 uA per um), of 213.9 mA in all. With M8 under M9 a
strap has 0.167 ohm/um. A strap fed by the top every 20 um therefore
drops up to 1.25 mV on ``VDD`` and 1.38 mV on ``VSS`` at SS between its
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
given below (abstract of run 134).

======  ======  ========
Layer   Shapes  Coverage
======  ======  ========
M1      38      92%
M2      361     94%
M3      5,380   76%
M4      2,063   82%
M5      6,692   62%
M6      3,021   65%
M7      5,426   50%
M8      84      94%
M9      65      94%
======  ======  ========

The coverage is the area of the union of each layer's obstruction
shapes over the die area.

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

The largest moves of release 2.2 are listed below (run 134). At every
corner the largest check move is on the setup arc of an
``s_axi_araddr`` bit and the largest output move on a ``scan_out`` bit.

======  ==================  ====================
Corner  Check arc (ps)      Output arc (ps)
======  ==================  ====================
SS      43.53               7.09
TT      29.98               4.78
FF      22.36               3.55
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
constraints only. ``s_axi_arvalid`` has 130.7 ps of hold at SS on the
views and on the netlist. In release 2.0 the layout tool's timer had
given it 79.1 ps and its views 76.1 ps, where the netlist had 96.9 ps
(runs 122 and 128).

``make check-handoff`` then times the netlist with the SPEF under the
standalone constraints of each mode and corner in the same timer and
compares the worst slacks with the sign-off record, within 5 ps. Its
figures are listed below (run 134). The worst hold slack equals
sign-off's, and the worst setup slack lies 0.1 ps above it.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +10.9       +26.0
func    TT      +98.5       +14.7
func    FF      +140.1      +7.3
shift   SS      +451.0      +29.3
shift   TT      +563.8      +15.0
shift   FF      +627.2      +8.1
======  ======  ==========  =========

The worst functional setup path at SS in sign-off is a port path, from
``nbr_in_data[42]`` to its entry register in the west crossing slice,
and its slack is that of ``nbr_in_*`` in section 5. The shift-mode setup
figures are the recovery of ``rst_n``.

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

A later change of function is a pair of patches on the sources of
release 2.0 (specification, section 6.6). It is laid out anew in the
same floorplan, pins, supply grid and spare islands, as release 2.2 is,
or made as an ECO on a finished layout (specification, section 9).
Either way sections 3 and 8 hold for it unchanged, while its views,
constraints and figures are handed off anew. Release 1.2 was the first
ECO, the range edge flags on the layout of release 1.1.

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
them. The 36 islands (720 cells) of run 134, all free in release 2.2,
are listed below by grid row (``build/place/reports/spares.txt``), and
within a row their grid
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

13 Releases 2.1 and 2.2
=======================

Release 2.1 added the result stall flags in ``STATUS`` bits 3 and 4 and
the revision 0x02 in ``ID`` (interface, section 4.3) to release 2.0 as a
metal-only change on its layout. Release 2.2 is a new layout with the
function of release 2.1, and it mends the three faults of release 2.1
listed below (specification, sections 5.2 and 6.6).

========================  ============================  ==============================  =======
Fault                     Release 2.1                   Release 2.2                     Section
========================  ============================  ==============================  =======
``ROW_CMD`` at the take   answered OKAY, then lost,     refused with SLVERR, since the  .
                          and the engine hangs          buffer is still full
Other domain's reset      taken directly                through a two-stage             6
                                                        synchronizer of its own clock
SRAMs in the flow's drop  counted at the 1.125 GHz      counted at the grade's power,   .
                          power                         from the limits file
========================  ============================  ==============================  =======

The first fault is a ``ROW_CMD`` handshaken at the ``axi_clk`` edge
where the register side sees the take of the buffered command, and
``STATUS`` bit 1 shows the buffer full up to that edge (interface,
sections 4.1 and 5). The flow's drop analysis is an estimate that no
check judges, and the drop of section 8 is that of sign-off.

The 1.125 GHz part, release 1.2, keeps ``ID`` 0x494D4501 and reads
``STATUS`` bits 4 and 3 as zero. Firmware tells the parts apart by the
revision in ``ID`` bits 7:0, which is 0x02 in releases 2.1 and 2.2.

The metal-only change of release 2.1 does not apply to the mainline.
Its changed masks, the 34 spare cells that it took, the flag flops that
it added to scan chains 11 and 13 and its views in ``build/eco1``
belong to release 2.1 alone. Release 2.2 takes no spare cell, so all
720 stay free (section 12).

Release 2.1 is rebuilt, with its metal-only change on the layout of
release 2.0, by ``make signoff`` at commit 4cab03f.
