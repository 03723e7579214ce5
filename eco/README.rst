.. ----------------------------------------------------------------------
.. README.rst
.. Functional changes applied to a finished layout
.. ----------------------------------------------------------------------

=======================================
ECO changes
=======================================

1. Changes
==========

The sources in ``rtl``, ``tb``, ``model`` and ``tests`` are those of
release 2.0, which the locked bench and cases test. Every later change of
function is a pair of patches, one on the RTL and one on the bench,
model, cases and ``design.json``, written by an author other than the RTL
patch's. ``flow/sources.mk`` copies the sources to ``build/sources`` and
applies the patches of ``RELEASE_PATCHES`` in order. A patch that needs
fuzz or leaves a reject stops the build, and the patched model writes the
cases of the copy again. The whole build, its checks and the sign-off
configuration ``signoff/ime_1250.toml`` then read the copy. The series of
release 2.2 is listed below.

=====================================  =======  ====================================================
Patch                                  Release  Change
=====================================  =======  ====================================================
``eco1_stall_flags_rtl.patch``         2.1      result stall flags in ``STATUS``, ``ID`` 0x494D4502
``eco1_stall_flags_bench.patch``       2.1      their checks, ``design.json`` of the copy
``r22_reset_command_rtl.patch``        2.2      command buffer full until the take is seen, reset
                                                synchronizers between the domains
``r22_reset_command_bench.patch``      2.2      their checks, ``design.json`` of ``build/sources``
=====================================  =======  ====================================================

Release 2.2 is a new layout of this copy (runs/133-r22-layout.rst). The
function of the copy is checked with::

    make function

2. Release 2.1 metal-only change
================================

Release 2.1 was made as a metal-only change on the finished layout of
release 2.0, reached through the spare cells of that layout alone (block
specification, sections 6.5 and 6.6). Release 2.2 no longer needs its
layout scripts, which stay in the tree outside the build and CI:
``flow/eco.mk``, ``flow/eco_steps.tcl``, ``flow/eco_edit.tcl``,
``flow/eco_route.tcl``, ``flow/eco_finish.tcl``, the edit list
``flow/eco1_edits.tcl``, ``scripts/eco_splice.py``,
``scripts/eco_timing.tcl``, ``scripts/mask_diff.py``, the ECO's
equivalence job in ``tools/`` (tools/README.rst, section 8) and the
configuration ``signoff/ime_1250_eco1.toml``. They run at commit 4cab03f, whose
``make signoff`` builds releases 2.0 and 2.1.

The configuration includes the limits file of ``ime_1250`` unchanged, so
the ECO is judged with the same limits. Its ``[frozen]`` table holds the
start DEF's ports, pins, pin order, outline, clock tree and base layers,
and the layers M6 to M9 with V5 to V8. Its goals hold the cells added,
removed, resized and moved at 0 and bound the nets routed again by the
count that the edit list gives.

At commit 4cab03f the ECO is built from the layout of ``make final`` with::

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

At that commit the checks of the main flow are run on the ECO by ``make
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

4. Release 2.1 patches
======================

The patches of release 2.1 (``eco1_stall_flags_rtl.patch`` and
``eco1_stall_flags_bench.patch``) are the first two of the series. The
bench patch changes ``tb/ime_tb.sv`` and ``model/make_cases.py``,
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

5. Release 2.2 patches
======================

The RTL patch of release 2.2 counts only a held command as a full
buffer, so a ``ROW_CMD`` handshaken at the edge where the register side
sees the take is refused, and it adds ``reset_crossing``, a two-stage
synchronizer of the receiving clock, between each reset and the other
domain's logic (block specification, section 5.2). The module has its
own file, ``rtl/reset_crossing.v``, which the patch creates and lists in
``design.json``, and ``RTL_FILES`` of the ``Makefile`` takes every RTL
file that the patches add. The bench patch of release 2.2 changes
``tb/ime_tb.sv`` alone and points ``design.json`` at ``build/sources``.
The cases are those of release 2.1. The checks that the bench patch adds
or changes are listed below.

================  ============================================================
Run               Checks
================  ============================================================
every run         exactly one R beat for each read address taken
``core_reset``    after the core's release, a statistics read at the first
                  ``axi_clk`` edge and a ``ROW_CMD`` at the second are
                  refused, and a read at the third returns the entry
``registers``     eight rows of one macroblock, each with the next command
                  waiting, and around each take a ``ROW_CMD`` and a
                  ``STATUS`` read at the same edge, one ``axi_clk`` edge
                  later each row (-4 to +9 cycles from the take): SLVERR
                  exactly where ``STATUS`` bit 1 was set, every row's
                  results and ``MB_COUNT`` 10; both resets asserted and
                  released at eight points of an ``axi_clk`` cycle, with
                  statistics reads aimed at each edge around them; an AXI
                  reset around the take of a buffered frame-start command,
                  with the next row's results from the seeds that the take
                  gives
================  ============================================================

The appended rows of the ``registers`` run reuse row 1 of its case with
the seeds of row 0, and expect the beats of row 0's macroblock 0 with
the sequence bit of their count. The model was not run on these rows.
``tests/reset_crossing_tb.sv`` is a second top for the ``registers``
run (``make reset-crossing``). It fails the run wherever the register
side's view of the core reset changes off an ``axi_clk`` edge, or search
control's view of the AXI reset off a ``clk`` edge. A bench may not name
signals inside the design, so this check stays outside the bench that
sign-off runs. Release 2.1's RTL fails the ``core_reset`` and
``registers`` runs and ``make reset-crossing`` (runs/133-r22-layout.rst).
