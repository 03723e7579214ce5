.. ----------------------------------------------------------------------
.. 103-handoff-11.rst
.. Hand-off views of the release 1.1 layout, read back
.. ----------------------------------------------------------------------

==============================================
103 Hand-off views of the release 1.1 layout
==============================================

1. Run
======

The views were made and read in a checkout of commit 5f5ecdf, whose
build folder held the finished layout of release 1.1, built from the
same flow. Every stage's input digest matched its stamp, so make
rebuilt nothing before the hand-off. The DEF has the sha256
bc5636b14e8eb30abef748f7819ec3432cf7ac93dacadafddf8e4102440d04fd, the
same as that of the layout build, because the large files of the build
folder are hard links of that build's own. The following ran on 4
threads:

- ``make handoff``, which wrote every view and failed in its view check
  (section 3).
- ``make check-clock``, which passed (section 6).
- ``make check-handoff -o handoff
  HANDOFF_SIGNOFF=build/signoff-100.csv``. The ``-o`` keeps make from
  refusing the read-back after the failed ``handoff`` target, and the
  file holds the worst setup and hold slack of run 100, since
  ``runs/signoff.csv`` still records release 1.0.
- ``make check-vt``, for the cell count of the finished netlist.
- Five sessions of the layout tool's timer outside the make targets, one
  at SS for the earliest and latest paths to ``cur_ready`` and
  ``ref_ready`` (section 3), and four for the port slacks by interface
  and the reset paths (section 5).

Run 100 is the sign-off of the same layout with ``--only
slack,electrical,clocks,power,ir,routing``. It gives the sign-off
figures below, and it was not run again here.

2. Changes of the layout
========================

Four changes of release 1.1 reach the views. The grid has M8 only under
the M9 straps, with one more VDD strap on the west core edge, so VDD
has 48 pin shapes and the M8 obstruction of the abstract has more
shapes. Each SRAM's clock level is judged at its pin, wire included.
The hold repair keeps a margin at each stage with the delay cells, and
times the shift mode too. The power recovery after routing gives cells
with setup slack to spare the regular threshold flavour, which lowers
the port slacks.

3. Read-back
============

The abstract and the GDS check of ``make handoff`` read::

    handoff pins: 606 pin labels in the GDS
    handoff pins: 606 pins in the DEF, 606 in the abstract, outline 261.684 x 165.780 um
    handoff pins: sides east 132, inside 2, north 130, south 146, west 196
    handoff pins: layers M5 276, M6 328, M9 2
    handoff pins: pass, names, directions, layers, sides and boxes agree within 1.0 nm, GDS labels on their pins

All 604 signal pins have the same layer, direction and box as in the
abstract of release 1.0 (DEF sha256 a0347d69). The M8 obstruction has
84 shapes, where release 1.0 had 19, and the ``VDD`` pin has 48 straps.

The obstructions do not cover M1 to M7 over the whole die, as the
integration notes said until now. Counted on a 0.1 um raster, they
cover 92% of the die on M1, 73% on M3, 59% on M5 and 47% on M7, and
the release 1.0 abstract gives the same within 2.4 points on every
layer. The integration notes (section 9) now ask the top for a routing
blockage of its own over the block.

Each timing view was put in a top of the block's ports and timed under
the same constraints as the routed netlist. Two ports disagree::

    over    cur_ready       arrival early   460.8   490.2   29.4
    worst   ss      slack   -0.1    s_axi_araddr[11] late
    ports   ss      567     1       2.0
    over    cur_ready       arrival early   340.9   358.4   17.5
    over    ref_ready       arrival early   304.2   308.6   4.4
    ports   tt      567     2       2.0
    over    cur_ready       arrival early   272.3   279.1   6.8
    over    ref_ready       arrival early   243.3   249.3   6.0
    ports   ff      567     2       2.0

The view gives the earliest output time of ``cur_ready`` 29.4 ps late at
SS, 17.5 ps at TT and 6.8 ps at FF, and that of ``ref_ready`` 4.4 and
6.0 ps late at TT and FF. Every other port agrees within 2 ps, and no
slack differs by more than 0.1 ps. In the netlist the earliest path to
both outputs starts at the AXI reset synchronizer, a register on
``axi_clk``::

    Startpoint: u_axi_reset_sync/second_stage$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by axi_clk)
    Endpoint: cur_ready (output port clocked by clk)
    Path Type: min
       219.3 ^ clkbuf_leaf_3__012138_/Y (BUFx12_ASAP7_75t_L)
       273.5 ^ u_axi_reset_sync/second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
       460.8   data arrival time

The latest path to ``cur_ready`` starts at ``u_search_control`` on
``clk``, through five cells that the power recovery made RVT. Why the
view does not give the time of the path from the ``axi_clk`` register
was not traced, nor whether it was already the earliest path in release 1.0,
whose read-back agreed within 0.6 ps (run 062). The difference makes a
top's hold check against the views optimistic by up to 6.8 ps at FF on
these two outputs, and the integration notes (section 10) give the
netlist's figures.

For a sharp edge at ``clk`` the views give a clock tree path of 207.1 to
264.8 ps at SS, 157.2 to 198.6 ps at TT and 127.6 to 165.7 ps at FF,
against 208.4 to 266.7 ps at SS in release 1.0.

The standalone constraints hold the reference register's ``clk`` arrival
of 232.9 ps early and 274.9 ps late at SS (231.1 and 273.5 ps in release
1.0), 172.7 and 202.7 ps at TT, and 138.6 and 161.9 ps at FF. For
``axi_clk`` they hold 37.5 and 106.6 ps at SS.

4. Slacks against sign-off
==========================

``make check-handoff`` read the six modes and corners afresh and ended
with::

    view ff: 567 ports, 2 figures beyond 2.0 ps
    view ss: 567 ports, 1 figures beyond 2.0 ps
    view tt: 567 ports, 2 figures beyond 2.0 ps
    worst setup     10.0 ps, sign-off     17.8 ps, difference   -7.8 ps (at most 5.0): FAIL
    worst hold       8.0 ps, sign-off      7.4 ps, difference   +0.6 ps (at most 5.0): pass

The target fails twice, on the views of section 3 and on the worst setup
slack. The read-back is set against the report of run 100 by mode and
corner below.

======  ======  ==========  ==========  =========  =========
Mode    Corner  Setup (ps)  Sign-off    Hold (ps)  Sign-off
======  ======  ==========  ==========  =========  =========
func    SS      +10.0       +17.8       +25.4      +26.1
func    TT      +120.0      +135.1      +14.6      +14.0
func    FF      +178.5      +187.4      +8.0       +7.4
shift   SS      +817.9      +820.6      +25.4      +26.1
shift   TT      +841.1      +843.0      +14.6      +14.0
shift   FF      +852.3      +853.6      +8.0       +7.4
======  ======  ==========  ==========  =========  =========

Hold agrees with sign-off within 0.7 ps, 0.6 ps above it at TT and FF
and 0.7 ps below it at SS. The functional setup slacks lie 7.8 to 15.1 ps below it, where release 1.0
gave 2.0 to 4.9 ps. At SS the worst path of the read-back ends at
``cur_ready`` and at FF at ``ref_ready`` (section 5), so the standalone
numbers, which carry no reconvergence credit, set the figure. Sign-off
times the outputs with the reference pins, and its worst functional
paths end inside the block::

    setup/func/SS 0.017848 ns (at least 0), u_cost_array/current_comp_row[106]$_DFF_P_/QN to u_cost_array/columns[9].u_column/comp_pair[62]$_DFF_P_/D
    output_setup/func/SS 0.048184 ns (at least 0), u_search_control/blocks_taken[4]$_DFFE_PP_/QN to cur_ready

Under the same reference pins the layout tool's timer gives 15.3 ps
inside the block and 20.4 ps at ``cur_ready``. Why sign-off's output
slack at ``cur_ready`` is 27.8 ps higher was not traced. The worst path
of the read-back at TT was not traced either. The shift-mode setup
figures are the recovery of ``rst_n`` and lie 1.3 to 2.7 ps below
sign-off.

Run 100 itself ends in FAIL, on its electrical group at SS in both
modes::

    fail slew/func/SS 8 pins over; worst max_cap6570/A 0.3478 ns (at most 0.32), max_cap6513/A 0.3477 ns (at most 0.32)

Its slack, clocks, power, drop and routing groups pass.

5. Port slacks outside the make targets
=======================================

Four sessions of the layout tool's timer read the handed-off netlist and
SPEF, two at SS and two at FF. The first of each pair read
``ime_func_ss.sdc`` or ``ime_func_ff.sdc`` and wrote the setup and hold
slack of every port. The second read ``constraints/func.sdc`` with the
tree built, that is with the reference pins. Every input slack was the
same in both within 0.001 ps. The output slacks of the standalone file
were 10.4 to 40.7 ps lower at SS (largest on ``s_axi_rdata[10]``) and
6.0 to 22.2 ps lower at FF, where release 1.0 gave 10.8 to 40.3 ps at
SS. With the standalone file the worst setup slack at SS is 10.0 ps at
``cur_ready``, and with the reference pins the worst is 15.3 ps, on a
path inside the block.

The worst port slack of each interface under the standalone constraints
is given below.

====================================  ==============  =============  ==============  =============
Ports                                 Setup, SS       Hold, FF       Setup, SS       Hold, FF
                                      release 1.0     release 1.0    run 103         run 103
====================================  ==============  =============  ==============  =============
``ref_*``                             41.9 ps         29.7 ps        12.2 ps         20.9 ps
``nbr_in_*``                          72.3 ps         25.9 ps        26.2 ps         13.8 ps
``cur_*``                             67.9 ps         28.0 ps        10.0 ps         16.5 ps
``res_*``                             58.5 ps         20.1 ps        39.2 ps         25.5 ps
``nbr_out_*``                         104.5 ps        23.6 ps        26.9 ps         19.8 ps
``s_axi_*`` except ``s_axi_aresetn``  424.8 ps        14.2 ps        142.4 ps        16.4 ps
``axi_phase``                         255.8 ps        49.3 ps        260.9 ps        51.0 ps
``scan_in``, ``scan_out``             225.5 ps        11.9 ps        174.1 ps        17.4 ps
====================================  ==============  =============  ==============  =============

The setup spare of the core interfaces fell by 19 to 78 ps. The power
recovery gives every cell with setup slack to spare the slower flavour,
and the latest path to ``cur_ready`` holds five such cells. The paths of
the other interfaces were not traced. Hold at the ports is at least
13.8 ps at FF, beyond the 10 ps uncertainty.

The first session at SS also reported both reset paths, which end at the
clear pins of the synchronizers::

    Startpoint: rst_n (input port)
    Endpoint: u_core_reset_sync/second_stage$_DFF_PN0_
              83.7   data arrival time
             817.9   slack (MET)

    Startpoint: s_axi_aresetn (input port)
    Endpoint: u_axi_reset_sync/second_stage$_DFF_PN0_
              82.2   data arrival time
             820.2   slack (MET)

6. Clock report
===============

``make check-clock`` read the finished layout on extracted wires at each
corner::

    clk        slow     10638     221.8     271.0     350.0      49.2      70.0  pass
    axi_clk    slow       107     249.6     253.2     420.0       3.6      70.0  pass
    clk        slow       897     255.2      12.5      44.4  pass
    axi_clk    slow       105     251.9       2.3      44.4  pass
    clk        typical   10638     167.3     202.8     350.0      35.5      70.0  pass
    axi_clk    typical     107     184.1     186.8     420.0       2.6      70.0  pass
    clk        typical     897     190.8      11.5      44.4  pass
    axi_clk    typical     105     185.8       1.7      44.4  pass
    clk        fast     10638     135.3     169.8     350.0      34.6      70.0  pass
    axi_clk    fast       107     147.0     149.1     420.0       2.1      70.0  pass
    clk        fast       897     154.3      10.7      44.4  pass
    axi_clk    fast       105     148.3       1.3      44.4  pass

The mean over every ``clk`` sink, from the per-pin reports, is 253.9 ps
at SS, 187.7 ps at TT and 150.3 ps at FF. The earliest sinks are SRAMs,
among them those of window slot 5 and the current bank's first macro,
and at FF the latest sink is the SRAM of window slot 0 (west), 5.8 ps
after the latest flop. The clock tree stage drove all 16 SRAMs from a
copy at the upper level, since none of their pins would be reached more
than 50 ps before the latest leaf (267.3 ps at that stage)::

    cts: latest leaf output at 267.3 ps, SRAM levels no earlier than 217.3 ps
    cts: u_current_buffer\/u_bank0\/u_macro/clk from a copy at the upper level, pin at 230.9 ps, 6.2 um from leaf clkbuf_leaf_23_clknet_ports

The read-back latencies of ``make check-handoff`` (mean 253.9 ps at SS,
187.7 ps at TT and 150.2 ps at FF over 10,745 pins) agree with these
within 0.1 ps.

7. Drop and power at SS
=======================

Run 100 measured the drop with the workload's activity at SS (0.63 V,
100 C), with 120.2 mW in all, 78.9 mW of it in the SRAMs::

    drop/VDD 2.1865 % (at most 3), 13.8 mV at _098565_ (29.538, 64.53)
    drop/VSS 1.0208 % (at most 3), 6.43 mV at input6126 (2.43, 138.78)

The worst points are those of run 071, the rail end beside window slot
3 and the west core edge. Of the 3% limit the top keeps 0.81% (5.1 mV)
on ``VDD`` and 1.98% (12.5 mV) on ``VSS`` at SS. Summed over the M9 to
M8 vias of each strap in the current map of run 100, the ``VDD`` strap
at x = 8.915 um carries the most, 21.7 mA at SS (135 uA per um over its
161.5 um), of 190.7 mA in all.

8. Results
==========

The figures of the two hand-offs are compared below.

============================================  ========================  ========================
Figure                                        Run 062 (3ab9f81)         Run 103 (5f5ecdf)
============================================  ========================  ========================
Abstract pins agreeing with the DEF           606 of 606                606 of 606
GDS labels on their pins                      606 of 606                606 of 606
Ports with a view difference over 2 ps        0 of 567                  2 of 567
Worst view difference                         0.6 ps                    29.4 ps (SS)
Worst setup, SS, hand-off                     +41.4 ps                  +10.0 ps
Worst setup, SS, sign-off                     +44.3 ps (run 061)        +17.8 ps (run 100)
Worst hold, FF, hand-off                      +10.5 ps                  +8.0 ps
Worst hold, FF, sign-off                      +9.8 ps (run 061)         +7.4 ps (run 100)
Drop at SS, VDD and VSS                       1.24%, 1.01% (run 070)    2.19%, 1.02% (run 100)
Power at SS                                   124.4 mW (run 070)        120.2 mW (run 100)
Clock tree path of the SS view                208.4 to 266.7 ps         207.1 to 264.8 ps
Reference arrival, SS                         231.1 to 273.5 ps         232.9 to 274.9 ps
Output slack lost to the numbers, SS          10.8 to 40.3 ps           10.4 to 40.7 ps
M8 obstruction shapes in the abstract         19                        84
Standard cells of the finished netlist        not counted               82,337
============================================  ========================  ========================

9. Not checked
==============

- ``make handoff`` fails on this layout, in the view check of
  ``cur_ready`` and ``ref_ready``. Neither the view writer nor the check
  was changed, and the cause in the view writer was not traced.
- No check was added or changed in this run, so no bad input was tried.
- ``make check-handoff`` ran with ``-o handoff`` and a figure file that
  holds the worst setup and hold slack of run 100's report, not after a
  whole sign-off. Run 100 covers six groups of the sign-off, fails in
  the electrical group, and leaves out among others the DRC, LVS,
  equivalence and size groups. No whole sign-off was run on this layout
  here.
- The first ``make handoff`` copied ``integration.rst`` as it stood at
  commit 5f5ecdf, with the figures of release 1.0. ``make handoff`` and
  ``make check-handoff`` ran once more after the notes were brought up
  to this layout (commit cc3cfee) and gave the same figures, so
  ``build/handoff`` holds the notes of that commit.
- The shift mode has standalone constraints but no timing view.
- The abstract is compared with the DEF in its pins only, and the GDS in
  its extent and pin labels. The obstruction coverage was counted, not
  compared with the layout's metal.
- OpenSTA was not run on this layout. The port slacks of section 5 come
  from the layout tool's timer alone.
- The SRAM views exist at one corner, so every path through a macro is
  an estimate in the views and in the read-back.
