.. ----------------------------------------------------------------------
.. 004-detail-route.rst
.. Detailed route and repair on extracted wires
.. ----------------------------------------------------------------------

==========================================
004 Detailed route and routed timing
==========================================

1. Run
======

``make route`` routes the block in detail on fresh guides from the
placement of the global route stage, extracts the wires with the
platform's rules, and repairs setup and hold on them
(the layout step ``repair_routed``, three rounds at most). The same flow was run
on two netlists, the 57,648 cells of the first synthesis and the 75,015
cells of a later one.

2. Findings
===========

The first extraction after routing read no wires: ``extract_parasitics``
without ``-for_timing`` leaves them to ``write_spef`` and ``read_spef``,
so the timer saw -37.4 ps of hold on what were bare pins. With
``-for_timing`` the same database read -16.0 ps of setup and -0.5 ps of
hold. Every extraction that timing follows now has the option.

Setup improves from global route to extraction, by about 45 to 90 ps on
these runs, as the routed wires are shorter than the estimate. The
router cleared every violation in under three minutes once the SRAM
pins were placed as run 003 describes::

    [INFO DRT-0199]   Number of violations = 0.
    corner       setup ps    setup tns      hold ps     hold tns
    slow              4.2          0.0         25.7          0.0
    fast            186.3          0.0         10.1          0.0

3. Figures
==========

The table below gives the timing of each netlist at the end of global
route and after detailed route, on extracted wires.

=================  ==============  ==============  ==============  ==============
Netlist            GR setup (SS)   GR hold (FF)    DR setup (SS)   DR hold (FF)
=================  ==============  ==============  ==============  ==============
57,648 cells       -88.5 ps        +1.0 ps         +4.2 ps         +10.1 ps
75,015 cells       -43.8 ps        +3.1 ps         -2.0 ps         +10.1 ps
=================  ==============  ==============  ==============  ==============

4. Unchecked
============

The extraction here uses the platform's rules in one pass for both
corners. Sign-off extracts again with its own corners, and its slack
was not read by this run.
