.. ----------------------------------------------------------------------
.. 125-chain-tracer.rst
.. Scan link tracer of the placement check and the ECO flow
.. ----------------------------------------------------------------------

=====================================================
125 Scan links through CKINVDC inverters
=====================================================

1. Run
======

The ECO trial on release 2.0 passed routing, scan shift and
equivalence, but ``make eco-check-place`` reported three scan chain
breaks on its repaired DEF. Two throw-away ECOs were run again on the
layout of run 120 with ``make eco`` (``ECO_NAME=ecot``, one register of
the register interface, 2 cells added and 9 nets routed again, and
``ECO_NAME=ecou``, 13 registers and 27 cells added). Both passed
``make eco-check-place`` and ``make eco-scan-shift``, so the ECO steps
do not break chains.

2. Cause
========

The trial had run on an earlier build of the same commit, and its start
database already held the three links. Each is an inverter pair whose
first inverter is one of the kit's ``CKINVDC`` cells, two of them put
there by the start flow's repair and one by synthesis. The link to
``plain_pair[64]`` reads, in the trial's repaired DEF::

    - rebuffer2943 CKINVDCx20_ASAP7_75t_R + SOURCE TIMING + PLACED ( 105408 96930 ) S ;
    - _010091_ ( _084437_ A ) ( u_cost_array\/current_comp_row\[116\]$_DFF_P_ QN ) ( rebuffer2943 A ) + USE SIGNAL
    - net2943 ( rebuffer2943 Y ) ( rebuffer2945 A ) ( rebuffer7122 A ) ...
    - net7106 ( rebuffer7122 Y ) ( u_cost_array\/columns\[1\].u_column\/plain_pair\[64\]$_DFF_P_ SI ) ...

The tracer of ``flow/check_place.py`` walks back through cells named
``INV``, ``BUF`` and ``HB`` and counts the inverters. It stopped at the
``CKINVDC`` cell after one inverter and reported the link as broken.
The scan shift passed because the logic is correct. ``make check-place``
never saw such a link, because it reads the placed DEF, which is ahead
of every repair. In the layout of run 120 the two ``CKINVDC`` cells lie
on no scan link, so its routed and finished DEFs pass.

3. Fix
======

The tracer counts ``CKINVDC`` cells as inverters. Every inverting
buffer cell of the kit's library is an ``INV`` or ``CKINVDC`` cell, and
every non-inverting one a ``BUF`` or ``HB`` cell. The check was run on
the DEFs below with the same settings, before and after the fix.

=============================================  ============  ================  ================
DEF                                            Chain file    Before            After
=============================================  ============  ================  ================
``ecot`` repaired DEF                          run 120       pass              pass
``ecou`` repaired DEF                          run 120       pass              pass
Trial's repaired DEF                           trial's       3 breaks          pass
Placed DEF of run 120                          run 120       pass              pass
``ecot`` DEF with one SI moved to another      run 120       1 break           1 break
flop's output
Trial's DEF with ``rebuffer7122`` made a       trial's       3 breaks          1 break
buffer (odd inversion through CKINVDC)
=============================================  ============  ================  ================

4. Not checked
==============

The trial's chain file was rebuilt from the probes of its scan shift
run, since the build that wrote it had been replaced. The equivalence
of the two new ECOs was not run. The first attempt at ``ecot`` changed
a status bit that shows on only 1 in 32,768 input patterns, and
``scripts/eco_cone.py``, which tries 16,384 random patterns, stopped
with ``no register changed``, so an ECO whose change is that rare needs
more patterns.
