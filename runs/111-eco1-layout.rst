.. ----------------------------------------------------------------------
.. 111-eco1-layout.rst
.. Range edge ECO on the release 1.1 layout
.. ----------------------------------------------------------------------

==============================================
111 Range edge ECO on the release 1.1 layout
==============================================

1. Run
======

The ECO of release 1.2 (specification, section 9) ran with ``make eco1``
on the release 1.1 database of commit 1441981, which ``make final``
rebuilt in the same build folder. The first pass judged and repaired
timing on global routing estimates. It was stopped and the repair moved
after routing (second pass, commit 05e0739). The own checks and the
sign-off command then ran on the second pass's layout, the sign-off in
two parts: the layout checks (``--only`` with every layout group) and the
function checks (``--only lock,design,bench,coverage,mutants,gatesim,
size,rtl,rebuilt,levels,faults,goals``). The layout stages ran with 8
threads. The layout was then built again with the 4 threads that
``make signoff`` uses, and the hand-off views and port slacks come from
that build.

2. Cone
=======

``scripts/eco_cone.py`` found the 16 registers of section 9.2 and no
other, and 51 gates of the patched netlist that no start net stands for.

::

    changed registers   16
    copied gates        51
      AO331x1_ASAP7_75t_L              13
      NOR2x1_ASAP7_75t_L               12
      ...
    joined start nets   95
    joined nets on guarded paths 2
      _030362_                                 driver _094900_ Y
      _030363_                                 driver _094901_ Y
    gates on guarded ports 0

No copied gate reads ``res_ready``. Two joined nets lie on its paths. They
are the head register's existing select nets, which the new data inputs
of ``head_beat[15]`` and ``head_beat[14]`` load. With 512 patterns a
first try found 15 registers, because ``head_beat[14]`` differs only when
the bypass loads a plain beat whose compensated vector lies on an edge,
about one pattern in 320. The count went to 16,384. A patched netlist
with ``res_ready`` wired into a copied gate (``_113397_``, pin B2) made
the script fail with ``copied gates read a guarded port: _113397_``.

3. Edit, routing and repair
===========================

The edit added the 51 gates and swept 35 gates of the old data inputs
(16 AO32, 15 INV, 2 OA211 and 2 OA222). Legalization moved new gates by
at most 1.6 um, with every start cell locked. The incremental route
took the wires off the 158 touched nets and laid them again. Detailed
routing started with 10 violations and ended with none.

The first pass repaired on global routing estimates of the whole block,
where setup at SS read -57.4 ps. The repair added 132 buffers (34 by
``repair_design`` in 19 nets, 95 for setup and 3 for hold), nearly all
on nets that the ECO had not touched. Routed and extracted, that layout
read +15.4 ps, and the second pass without any of those buffers +14.7
ps, so the estimates, not the edit, had driven the repair.
The second pass routes first and judges on extracted wires, where no
endpoint missed, so the repair added no cell.

The table below compares the flow's own timing of the finished
databases (extracted wires, both modes).

=====================  ===========  ==============  ===============
Figure                 Release 1.1  ECO, 1st pass   ECO, 2nd pass
=====================  ===========  ==============  ===============
Setup at SS            +15.3 ps     +15.4 ps        +14.7 ps
Hold at FF             +8.0 ps      +8.0 ps         +8.0 ps
Hold at FF, shift      +8.0 ps      +8.0 ps         +8.0 ps
Repair cells           n/a          132             0
=====================  ===========  ==============  ===============

4. Sign-off
===========

The layout part gave PASS for every check but goals, which failed only
on the bench figures that this part did not measure. A first frozen
check failed on placement with 35 changes, the swept gates, which
``signoff/ime_eco1.toml`` now lists under except with its reason. The
function part passed every check on the patched copy (bench 15 of 15,
lines 99.57%, branches 99.31%, mutants 29 of 30, gatesim 24 of 24, rtl
7 of 7). Its goals failed only on the frozen figures, which the layout
part measured. Together the two parts ran every check of the sign-off
but record, and each passed. The whole sign-off from a clean checkout
is run 112.

=================================  ==================  ==================
Figure                             Release 1.1 (106)   ECO (this run)
=================================  ==================  ==================
Setup slack, SS                    +17.848 ps          +17.847 ps
Hold slack, FF, both modes         +7.423 ps           +7.423 ps
Port register skew                 15.94 ps            15.92 ps
Power at SS                        120.174 mW          120.176 mW
Standard cell power at SS          41.234 mW           41.236 mW
Drop at SS, ``VDD``                2.187% (13.8 mV)    2.187% (13.8 mV)
Cells                              82,337              82,353
Cell area                          12,579.2 um2        12,581.8 um2
Wire length                        675,749 um          676,549 um
Router violations                  0                   0
Cells added, removed, resized      n/a                 51, 35, 0
Cells moved                        n/a                 0
Nets rerouted                      n/a                 218
Net cell change (goal 430)         n/a                 16
Stock DRC markers                  98,457              98,763
=================================  ==================  ==================

Cells added equal the copied cone, 51 gates, since the repair added
none. The router rerouted 60 nets beyond the 158 that the edit touched.

5. Own checks
=============

Every own check passed on the ECO layout: floorplan and scan (18 of 18),
clock insertion and skew at SS, TT and FF (``clk`` 221.8 to 271.0 ps at
SS, skew 49.2 ps, the figures of release 1.1), the SLVT share (2.8%), the
M8 and M9 rules over the whole die (0 markers), the four-state reset
check on the patched RTL, the scan shift (0 of 353,925 flop states
wrong), the equivalence of the finished netlist to the patched RTL
(``EQUIVALENT (exit 0)``) and the bus plan. The hand-off views of the
ECO layout were read back with all 567 ports within 2 ps of the netlist
at SS, TT and FF.

The ``res`` ports under the standalone constraints of each release
(``make eco1-port-slacks``) are given below.

==========  ================  ================  ==============  ==============
Corner      Setup, 1.1        Setup, ECO        Hold, 1.1       Hold, ECO
==========  ================  ================  ==============  ==============
SS          39.2 ps           40.3 ps           64.7 ps         66.8 ps
FF          240.6 ps          240.3 ps          25.5 ps         26.3 ps
==========  ================  ================  ==============  ==============

The worst setup port is ``res_ready`` at both corners in both releases.
The standalone constraints count every ``clk`` port budget from a
reference register picked at the mean clock arrival, and that register
changed with the ECO (``u_result_queue/store[3][34]`` in place of a cost
array register at SS, ``u_stats_estimator/reference_address[2]`` in
place of another at FF). That alone raises every ``clk`` port slack by
about 2.2 ps at SS and 1.1 ps at FF. Net of it, ``res_ready`` lost about
1.1 ps of setup at SS and 0.3 ps of hold at FF to the two joined select
nets.

The slack sessions of the hand-off read-back give +14.7 ps of setup at
SS in the functional mode, on a path from ``u_cost_select/best_comp_value[3]``
to ``predictor0_x[1]``, against +17.8 ps at sign-off, which is within
the 5 ps that ``make check-handoff`` allows. The path was not traced
further.

6. Not checked here
===================

The record check was not run, since neither part was a whole sign-off.
The stock DRC marker count rose by 306. Whether any rule rose outside
the kit's cells on the shared windows is judged in run 112 by
``make check-drc-cells``.
