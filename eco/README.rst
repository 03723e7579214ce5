.. ----------------------------------------------------------------------
.. README.rst
.. Functional changes applied to a finished layout
.. ----------------------------------------------------------------------

=======================================
ECO changes
=======================================

1. Change
=========

An ECO changes the function of a finished ``ime`` layout. Release 2.1
is a metal-only change: every cell keeps its place, size and threshold,
and the change reaches the function through the spare cells of the
start layout alone (block specification, sections 6.5 and 6.6). Every
change consists of four files:

* an RTL patch on ``rtl/``,
* a bench patch on ``tb/``, ``model/``, ``tests/`` and ``design.json``,
  written by an author other than the RTL patch's, whose ``design.json``
  names the patched copy in ``build/ECO_NAME``,
* the edit list ``flow/ECO_NAME_edits.tcl``, which says which spare of
  which island takes which nets and which net is cut where,
* the ECO's sign-off configuration, ``signoff/ime_1250_ECO_NAME.toml``.

The configuration includes the limits file of the start release's
configuration unchanged, so the ECO is judged with the same limits. It
names the patched copy's ``design.json`` and takes the resynthesized
netlist, DEF and GDS from ``build/ECO_NAME``. Its ``[frozen]`` table holds
the start DEF's ports, pins, pin order, outline, clock tree and base
layers, and the layers M6 to M9 with V5 to V8. Its goals hold the cells
added, removed, resized and moved at 0 and bound the nets routed again
by the count that the edit list gives.

2. Build
========

The ECO is built from the layout of ``make final`` with::

    make eco

The stage stops unless the start DEF has the sha256 of release 2.0. The
patches are applied in order to a copy of ``rtl``, ``tb``, ``model``,
``tests`` and ``design.json`` in ``build/ECO_NAME``; a patch that needs
fuzz or leaves a reject stops the build, and the patched model writes
the cases of the copy again. The copy is synthesized for the
equivalence checks. The layout steps are:

* ``1_edit`` (``flow/eco_edit.tcl``) takes each spare by query as the
  nearest free cell of its type and joins its pins, and writes the
  changed nets, the tapped nets and the ECO's own scan chain file,
* ``2_route`` (``flow/eco_route.tcl``) routes the changed nets on M2 to
  M5 in a session in which every other wire is held as fixed shapes,
  with only a branch from the driver for a net that only gains a load,
  and ``scripts/eco_splice.py`` splices their routes into the edited DEF,
* the spliced layout is extracted and timed as sign-off does
  (``scripts/eco_timing.tcl``), setup at SS and hold at FF in both
  modes, and a negative slack stops the ECO,
* ``3_finish`` (``flow/eco_finish.tcl``) reads the spliced DEF, checks
  placement, antennas, rules and the supply grid, and writes the
  finished database, DEF and netlist to ``build/ECO_NAME/final``.

The variables of the build are listed below.

======================  ==========================================  ================================================
Variable                Default                                     Use
======================  ==========================================  ================================================
``ECO_NAME``            ``eco1``                                    Build folder and prefix of new nets
``ECO_PATCHES``         the two patches of release 2.1              Patches applied in order
``ECO_EDITS``           ``flow/$(ECO_NAME)_edits.tcl``              Edit list
``ECO_START_DB``        ``$(FINAL_DIR)/ime.odb``                    Finished start database
``ECO_START_DEF``       ``$(FINAL_DIR)/ime.def``                    Start DEF, checked against ``ECO_START_SHA256``
``ECO_START_PLACE``     ``$(PLACE_DIR)``                            Start floorplan DEF and scan chain file
``ECO_START_HANDOFF``   ``build/handoff``                           Start hand-off for the port slacks
``ECO_SIGNOFF_CONFIG``  ``signoff/ime_1250_$(ECO_NAME).toml``       Sign-off configuration of the ECO
======================  ==========================================  ================================================

The checks of the main flow are run on the ECO by ``make
eco-check-place``, ``eco-check-outline``, ``eco-check-clock``,
``eco-check-vt``, ``eco-reset-x``, ``eco-columns8``, ``eco-scan-shift``,
``eco-check-bus``, ``eco-port-slacks``, ``eco-function``,
``equivalence-eco-finished``, ``eco-masks`` and ``eco-drc``.

3. Release 1.2
==============

Release 1.2 was the range edge flags ECO on release 1.1. Its patches
(``eco1_range_edge_rtl.patch`` and ``eco1_range_edge_bench.patch``) and
its configuration ``signoff/ime_eco1.toml`` are kept at commit 99c6823,
from which release 1.2 is rebuilt, with the flow of that commit, which
copied the changed cones into the layout as new cells. Its case check
(``model/compare_cases.py``) allowed the regenerated cases to differ
from the locked ones only in the two range edge flag bits, and its
8-column run had to reach the case ``range_edges``.

4. Release 2.1
==============

Release 2.1 is the result stall flags ECO on release 2.0. Its patches
(``eco1_stall_flags_rtl.patch`` and ``eco1_stall_flags_bench.patch``)
apply in that order, and its configuration is
``signoff/ime_1250_eco1.toml``. Both are the build's defaults, so the
function of the patched copy is checked with::

    make eco-function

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
