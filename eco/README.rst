.. ----------------------------------------------------------------------
.. README.rst
.. Functional changes applied to a finished layout
.. ----------------------------------------------------------------------

=======================================
ECO changes
=======================================

1. Change
=========

An ECO changes the function of a finished ``ime`` layout while its
floorplan, placement, clock tree and supply grid stay as drawn. Every
change consists of three files:

* an RTL patch on ``rtl/``,
* a bench patch on ``tb/``, ``model/``, ``tests/`` and ``design.json``,
  written by an author other than the RTL patch's, whose ``design.json``
  names the patched copy in ``build/ECO_NAME``,
* the ECO's sign-off configuration, ``signoff/ime_ECO_NAME.toml``.

The configuration includes the limits file of the start release's
configuration unchanged, so the ECO is judged with the same limits. It
names the patched copy's ``design.json`` and takes the synthesized
netlist, DEF and GDS from ``build/ECO_NAME``. Its ``[frozen]`` table names
the start DEF and what must stay as drawn (ports, placement, clock tree,
pins, pin order, outline and the layers M8, V7, V8 and M9), and lists
the start cells that the sweep may remove, with a reason. Its goals bound
the net cell change from the difference in cell count between the
patched and the start synthesis, hold the moved cells at 0, and record
the cells added and resized and the nets routed again. The macros,
modes, crossings, scan and structure sections repeat those of the start
release, with the macro models taken from the copy.

2. Build
========

The patches go in this folder, and the ECO is built with, for example::

    make eco ECO_NAME=eco2 ECO_PATCHES="eco/eco2_rtl.patch eco/eco2_bench.patch"

The patches are applied in order to a copy of ``rtl``, ``tb``, ``model``,
``tests`` and ``design.json`` in ``build/ECO_NAME``. A patch that needs
fuzz or leaves a reject stops the build, and ``make eco`` without
``ECO_PATCHES`` stops at once. The patched model then writes the cases
of the copy again. The copy is synthesized, the cones of the changed
registers are joined to the start database as new cells prefixed
``ECO_NAME_``, and the layout is placed with every start cell locked,
routed again on the touched nets only, repaired with new buffers and
finished in ``build/ECO_NAME/final``.

The variables of the build are listed below.

======================  ==========================================  ================================================
Variable                Default                                     Use
======================  ==========================================  ================================================
``ECO_NAME``            ``eco``                                     Build folder and prefix of new cells and nets
``ECO_PATCHES``         none                                        Patches applied in order
``ECO_START_DB``        ``$(FINAL_DIR)/ime.odb``                    Finished start database
``ECO_START_NETLIST``   ``$(FINAL_DIR)/ime.v``                      Netlist of the start database
``ECO_START_PLACE``     ``$(PLACE_DIR)``                            Start floorplan DEF and scan chain file
``ECO_START_HANDOFF``   ``build/handoff``                           Start hand-off for the port slacks
``ECO_GUARDED``         ``res_ready``                               Nets that no copied gate may load
``ECO_CASE_CHECK``      none                                        Command run on the locked and the new case
                                                                    folders
``ECO_COLUMNS8_CASE``   none                                        Case that the 8-column run must reach
``ECO_SIGNOFF_CONFIG``  ``signoff/ime_$(ECO_NAME).toml``            Sign-off configuration of the ECO
======================  ==========================================  ================================================

The mainline's ``make final`` gives the default start. A start built
elsewhere is named by its database, netlist, placement folder and
hand-off. The checks of the main flow are run on the ECO by ``make
eco-check-place``, ``eco-check-clock``, ``eco-check-vt``,
``eco-check-supply``, ``eco-reset-x``, ``eco-columns8``,
``eco-scan-shift``, ``eco-check-bus``, ``eco-port-slacks``,
``eco-function`` and ``equivalence-eco-finished``, each with the same
variables.

3. Release 1.2
==============

Release 1.2 was the range edge flags ECO on release 1.1. Its patches
(``eco1_range_edge_rtl.patch`` and ``eco1_range_edge_bench.patch``) and
its configuration ``signoff/ime_eco1.toml`` are kept at commit 99c6823,
from which release 1.2 is rebuilt. Its case check
(``model/compare_cases.py``) allowed the regenerated cases to differ
from the locked ones only in the two range edge flag bits, and its
8-column run had to reach the case ``range_edges``.

4. Release 2.1
==============

Release 2.1 is the result stall flags ECO on release 2.0. Its patches
(``eco1_stall_flags_rtl.patch`` and ``eco1_stall_flags_bench.patch``)
apply in that order, and its configuration is
``signoff/ime_1250_eco1.toml``. The build folder must be named on the
command line, because ``tools/tools.mk`` sets the default ``ECO_NAME``
to ``eco`` before ``flow/eco.mk`` is read::

    make eco-function ECO_NAME=eco1 ECO_PATCHES="eco/eco1_stall_flags_rtl.patch eco/eco1_stall_flags_bench.patch"

The bench patch changes ``tb/ime_tb.sv`` and ``model/make_cases.py``,
and its ``design.json`` names the copy in ``build/eco1``. The range edge
case has a core reset before its second row, so its regenerated files
differ from the locked ones in that row's sequence bits, its core reset
word and the final ``MB_COUNT`` (4). No other case changes. Each stop of
the result sink leaves at least two beats of a group waiting and lasts
two macroblocks at the bound (8,592 cycles at 16 columns), which is
long enough that the engine waits for queue room.

The checks that the bench patch adds to the existing runs are listed
below. Flags are given as bits 4 and 3 of ``STATUS``.

================  ============================================================
Run               Checks
================  ============================================================
every run         flags at the end of the case, 00 where the sink was never
                  held back
``registers``     ``ID`` reads 0x494D4502
``backpressure``  01 after the long sink stop, kept through the next row,
                  which is no frame start
``axi_reset``     00 after an AXI reset cuts a row with the queue full, 01
                  after a stall in the next frame-start row and in the
                  first cycle after an AXI reset during its last macroblock
``vectors``       in the range edge case, 01 after a stall in the first row,
                  10 during the second row, whose command was written while
                  the first ran, 11 after its stall and in the first cycle
                  after an AXI reset, 11 from a read taken at the edge that
                  sees the core reset, and 00 during and after that reset
================  ============================================================
