.. ----------------------------------------------------------------------
.. 130-eco1-layout.rst
.. Metal-only layout of release 2.1 on release 2.0
.. ----------------------------------------------------------------------

================================================
130 Metal-only layout of release 2.1
================================================

1. Run
======

``make final`` rebuilt release 2.0 with the DEF sha256 5ba4fa3b4855 of
runs 120 and 126, which the ECO stage checks before it starts. The edit
list ``flow/eco1_edits.tcl`` was written against its netlist. Each
start net was found by matching random patterns on the registers and
ports of the release 2.0 netlist against the function that the RTL
patch needs, and then checked in the netlist by hand. The layout went
through six rounds, which decided the points below.

2. Findings
===========

Taps on the frame-start take. The product of the row take and the
frame-start bit (``seed_start``) exists as ``_013140_`` and its inverse
``_013139_``. The first round tapped both for the two flags. On sign-off's
extraction and timer the INVx1 that drives ``_013140_`` then carried
11.0 fF at 176 ps slew, and the path from the AXI reset synchronizer
to ``u_stats_estimator/gain_0[3]`` fell from +70.9 ps to -9.2 ps::

    remap6661/Y (OR5x1_ASAP7_75t_R)     7.6 fF  100.2 ps  127.6 ps
    _081055_/Y (INVx1_ASAP7_75t_R)     11.0 fF  176.1 ps  116.3 ps
    slack (VIOLATED)                                       -9.2 ps

Each flag now forms the product again from the take (``_013138_``,
+293.7 ps) and the frame-start bit (``_013041_``, +1,351 ps), and the
worst setup slack stays at release 2.0's +5.8 ps.

Held layers. The frozen check failed on the first layout with ``fail
layer/M6: 1 changes: _013456_ (VIA56 gone from 207.42 111.76)``. The
no-stage-valid net ``_013456_`` runs 60 um from its AND3 to the
macroblock start logic with an M6 segment, and a tapped net was routed
again from scratch. Every other copy of its inputs (``stage_valid[1]``
and ``[3]``) also has M6 and M7 wires. A tapped net now keeps its wires,
and the routing session routes only a branch from its driver to each
new pin, with the old wires and pins on a twin special net. A load pin
as the start of the branch was tried first, and one had no access point
left beside its own via (DRT-0073). The only violations the router then
reports are one short and one minimum area between each tapped net and
its twin at the old via on the driver pin, which vanish once the two
are one net, and the finish stage's rule check of the whole spliced
layout finds none.

Scan link hold. With the flag flop's QN straight on the next flop's SI,
the FF hold of that link in the functional mode came to +2.6 ps,
below release 2.0's worst +7.4 ps. A spare BUFx2 on each link raised it
to +8.6 ps.

AXI reset. The equivalence check against the patched RTL found
``s_axi_rdata[4]`` different. The read data register clears during an
AXI reset whatever the address, while the new STATUS and ID terms did
not look at the reset. An AXI reset tap now blocks them, with one spare
NOR2 and one inverter.

Chain check. The placement check on the finished ECO layout passes with
``2 of 2 plain flops behind a scan multiplexer``. Two copies of its DEF
were checked as bad inputs: with the inverse ``scan_en`` leg taken off
the multiplexer of bit 3 the check failed on chain cover, chain wiring
and scan enable, and with the multiplexer's data leg moved to the flag's
own output it failed on chain wiring (``1 breaks, first
['spare_r2_c8_dffhqn_18']``).

3. Result
=========

The change takes 34 spares of three islands and routes 59 nets: 34 new
nets, 16 start nets that gain a branch, 6 nets that lose a load to a
cut and the three islands' tie nets. Only M2 to M5 and V1 to V4 change
against release 2.0 (``scripts/mask_diff.py`` on the two GDS files).
Sign-off's timer on the hand-off extraction of the spliced layout gives
the figures below, with the start's beside them.

========================  ==========  ===========
Figure                    Start       ECO
========================  ==========  ===========
Setup, SS, func           +5.8 ps     +5.8 ps
Hold, FF, func            +7.4 ps     +7.4 ps
Hold, FF, shift           +8.2 ps     +8.2 ps
========================  ==========  ===========

Each tap's worst setup slack at SS after the change is given below.

==============  ==============================  ==========  ==========
Net             Function                        Start       ECO
==============  ==============================  ==========  ==========
``_013456_``    no compensation stage valid     +36.7 ps    +10.5 ps
``_013453_``    fewer stripes ready than        +48.7 ps    +42.8 ps
                needed
``_013457_``    row active and not aborting     +76.9 ps    +58.3 ps
``_024303_``    ``next_row[5]``                 +232.0 ps   +183.3 ps
``_010493_``    ``committed[3]`` low            +268.8 ps   +251.1 ps
``_013126_``    ``committed[2:0]`` at most 4    +232.8 ps   +216.5 ps
``_013138_``    row command taken               +293.7 ps   +215.3 ps
``_013041_``    frame-start bit                 +1,351 ps   +1,265 ps
``_013190_``    plain read accepted             +390.5 ps   +282.1 ps
``_013207_``    read word 2                     +325.0 ps   +215.6 ps
``_013204_``    read word 0                     +313.9 ps   +208.5 ps
==============  ==============================  ==========  ==========

The read data bits with a new gate ahead of their flop lost most:
``read_data[3]`` from +120.1 to +12.5 ps and ``read_data[0]`` from
+133.1 to +22.6 ps, because the island lies 30 um from the read logic.
The report is ``build/eco1/timing/func_ss_setup.txt``, one line a
changed net.

4. Not checked
==============

The shift-mode hold above is the open timer's on the registers that it
clocks. With ``test_mode`` holding the clock gates open, it passes no
clock edge through them, so the gated registers are left out of that
figure. Sign-off times every register in both modes and gives +7.4 ps
at FF for the ECO layout.


The start nets were matched on 16,384 random patterns and checked by
hand, and the equivalence check of the finished netlist is what proves
them. The ECO's DRC criterion against its start and the criterion
against release 1.2 are judged on the whole sign-off runs (run 131).
