.. ----------------------------------------------------------------------
.. 040-handoff-views.rst
.. Hand-off views and their read-back
.. ----------------------------------------------------------------------

==========================================
040 Hand-off views and their read-back
==========================================

1. Run
======

``make handoff`` and ``make check-handoff`` ran at commit 61e9e9b on the
finished layout of commit f744042 (``build/final``), the layout that the
whole sign-off of run 009 judged. The views took about a minute on 4
threads, and the read-back 43 s. The views were also built from a clean
checkout of the branch against the same ``build/final`` without any
earlier stage rerunning, and the constraints, the SS view and the
abstract came out byte for byte the same.

2. Cause and fix
================

The handed-off SDC used to be a copy of ``constraints/func.sdc``. It
sources ``/opt/signoff/sdc.tcl`` of the sign-off installation for its
port budgets and sets propagated clocks only where the flow variable
``clock_tree_built`` is set, so the top could not read it. Read in a
fresh session on the netlist and SPEF, on a machine that has that file,
it leaves the clocks ideal and counts every budget from the ideal edge.

``scripts/handoff_sdc.tcl`` now writes one standalone file for each mode
and corner. It reads the finished database, the SPEF and the project's
constraints with the tree built, writes the constraints as the timer
holds them, and turns every reference pin into a number from the clock's
own edge. An input delay gets the late arrival of the reference register
for -max and the early one for -min, and an output delay loses the early
arrival for -max and the late one for -min. ``axi_clk`` is a generated
clock, and the timer adds its latency up to the clock gate to each of its
ports and then credits the common part back, so its numbers take off the
gate latency of the other side. The timing views are written from the
same files without the port drivers, one corner in each session.

Before that correction the AXI inputs came out 27 ps easier than with
the reference pins, on both setup and hold. With it, every input slack
at SS equals that of the project's own constraints, and the outputs are
5.2 to 32.2 ps lower, because a reference pin shares the block's tree
with the launching register and earns reconvergence credit that no plain
number can carry. The worst slacks are the same with either file.

The figures before and after are compared below (SS for setup, FF for
hold, netlist and SPEF in a fresh session).

==========================================  ========  ========  ========================
Constraints                                 Setup     Hold      Needs
==========================================  ========  ========  ========================
Copy of ``constraints/func.sdc``            +42.4 ps  +9.9 ps   ``/opt/signoff/sdc.tcl``
Standalone ``ime_func_ss.sdc`` and ``_ff``  +27.1 ps  +10.8 ps  nothing else
Sign-off, run 009                           +30.4 ps  +10.5 ps
==========================================  ========  ========  ========================

3. Read-back
============

The summary of ``make check-handoff`` reads::

    view ff: 567 ports, 0 figures beyond 2.0 ps
    view ss: 567 ports, 0 figures beyond 2.0 ps
    view tt: 567 ports, 0 figures beyond 2.0 ps
    worst setup     27.1 ps, sign-off     30.4 ps, difference   -3.3 ps (at most 5.0): pass
    worst hold      10.8 ps, sign-off     10.5 ps, difference   +0.3 ps (at most 5.0): pass

The slacks of every mode and corner are given below.

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +27.1       +34.7
func    TT      +141.4      +20.1
func    FF      +197.5      +10.8
shift   SS      +804.1      +34.7
shift   TT      +831.4      +20.1
shift   FF      +843.9      +10.8
======  ======  ==========  =========

The setup slack is 3.3 ps below sign-off. The same netlist and
constraints read with the sign-off run's own extraction of this layout
give +30.3 ps setup and +33.8 ps hold at SS, so the difference lies in
the extraction and not in the constraints. Extracting again with the
kit's via resistances set on the cut layers gave the same +27.1 ps, so
via resistance is not the cause. The layout tool's SPEF is handed off,
and it is the more pessimistic one.

The abstract agrees with the finished DEF in all 606 pins. The GDS check,
added at commit 635a92c and run on the same views, finds the die as the
extent of the GDS and one label on a shape of every pin::

    handoff pins: 606 pin labels in the GDS
    handoff pins: sides east 132, inside 2, north 130, south 146, west 196
    handoff pins: layers M5 276, M6 328, M9 2
    handoff pins: pass, names, directions, layers, sides and boxes agree within 1.0 nm, GDS labels on their pins

Each timing view was put in a top of the block's ports and timed under
the same constraints as the routed netlist. The clock-to-output times and
the input slacks agreed within 0.7 ps at every corner. The
clock-to-output arcs of the views are nominal, so the wrapper keeps the
5% derates, while the setup and hold arcs already hold them. The
``axi_clk`` ports are timed in the wrapper on ``clk`` over two cycles,
with their input delays moved by the gate latency as the netlist session
counts it.

For a sharp edge at ``clk`` the views give a clock tree path of 217.7
to 306.7 ps at SS, 160.0 to 226.9 ps at TT and 127.0 to 182.8 ps at FF.

The scan chains of this layout hold 670 flops each, and chains 3, 6, 9,
12 and 15 hold 671 (10,725 in all, from ``build/place/scan_chains.txt``).

4. Bad inputs
=============

Each part of the read-back was seen to fail once on a bad copy of the
views, given as ``HANDOFF_DIR``. The results are listed below.

==================================================  ===============================================
Bad input                                           Result
==================================================  ===============================================
FF view written from the database without its SPEF  ``make handoff`` fails, 1,118 of the FF view's
                                                    figures beyond 2 ps, up to 116.7 ps
``ref_data[5]`` moved 48 nm along the west edge in  ``make handoff`` fails, box (0, 30576, 69,
the abstract                                        30608) in the abstract against (0, 30528, 69,
                                                    30560) in the DEF
``ime_func_ss.sdc`` without its propagated clocks   ``make check-handoff`` fails, setup -224.2 ps
                                                    and hold -191.8 ps against sign-off
SPEF cut short at 20 MB                             ``make handoff`` fails, every netlist session
                                                    stops on the SPEF syntax error
GDS with the ``clk`` label moved 2 um east          ``make handoff`` fails, label at (132860, 42)
                                                    off its DEF shapes
==================================================  ===============================================

Two known traps of timing views did not show here. With two corners
loaded the layout tool refuses to write a view unless the corner is
named, and the FF view written so equalled the one of its own session.
A view written from constraints that keep ``set_driving_cell`` was byte
for byte the same as one without. The flow still writes each corner in a
session of its own from constraints without port drivers.

5. Not checked
==============

- The sign-off record keeps only the worst setup and hold slack, so the
  read-back compares those two, not each mode and corner. After the
  layout is rebuilt, ``make check-handoff`` fails until a whole sign-off
  of the new layout has updated ``runs/signoff.csv``.
- The view check leaves out 37 of the 604 signal and clock ports: ``clk``,
  the 27 unread AXI inputs and the 5 constant ``res_data`` bits, which
  are untimed, ``scan_en`` and ``test_mode``, which are held by case
  analysis, and both resets, whose views hold the reset as a setup arc to
  ``clk`` with the clock latency in it.
- The shift mode has standalone constraints but no timing view.
- The abstract is compared with the DEF in its pins only, and the GDS in
  its extent and pin labels. The obstructions and the GDS shapes were
  not compared.
- The make targets read the views with the layout tool's timer only.
  OpenSTA (``sta``) read the netlist, the SPEF and ``ime_func_ss.sdc``
  once, outside the targets. It took the constraints without a warning,
  including the clock gate pin with its escaped separator
  (``u_axi_clock_gate\/u_icg/GCLK``), and gave +27.08 ps setup and
  +34.66 ps hold, as the layout tool did. On the SS view with a
  propagated clock it gave ``cur_ready`` 612.3 ps late and 470.7 ps
  early, which with the 5% derates are the routed netlist's 642.2 and
  447.3 ps. The other ports and corners were not read in OpenSTA.
- The SRAM views exist at one corner, so every path through a macro is
  an estimate in the views and in the read-back.
