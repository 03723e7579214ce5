.. ----------------------------------------------------------------------
.. 003-global-route.rst
.. Global route, SRAM pin access and repair
.. ----------------------------------------------------------------------

==========================================
003 Global route and SRAM pin access
==========================================

1. Run
======

``make global-route`` routes signals on M2 to M7 and clocks on M4 to M7,
repairs slew, setup and hold on the global routes at both corners, and
legalizes. ``make route`` then routes in detail on the same guides.

2. Findings
===========

The first route converged to no overflow in eight rounds. The tightest
places are the mouths of the window channel and of the current bank
channel. The tightest area, (28.5, 76.4) to (30.8, 78.7) um, asked for
116% of what detailed routing can fill, and 3.7% of the die was above
100%.

The router's own reading of the crowding found the design routable, with 5% of the die asking for over 100% of what
detailed routing fills with ease.

The repair took setup from -203.7 ps to +23.9 ps on the first route. The
stage then routed all nets again from the start, which moved enough
wires to leave -57.4 ps (TNS -186.3 ps) at SS and +0.6 ps of hold at FF.

The detailed route of that first stage stopped at once::

    [ERROR DRT-0073] No access point for u_window_buffer\/gen_slot\[1\].u_sram_west\/u_macro/rd_out[0] (fakeram7_128x64).
    2146 pins of blocks lie on no track of their layer

Every SRAM pin centre lies 12 nm above a multiple of the 48 nm M4 pitch
in its own frame, and the M4 tracks start 12 nm above the die origin, so
a macro's pins are on tracks only when its lower edge lies on a multiple
of 48 nm. A row pair is 540 nm, so only one row pair in four does this.
Ten of the sixteen macros missed it.

3. Fix
======

``flow/macros.tcl`` now places each macro on the nearest row pair at
which the pins of its first signal pin lie on a track, found from the
track grid of the pin's layer. The macros moved by at most 1.62 um, and
the placement checks still pass.

A repair inside an incremental routing session, which routes only the
changed nets again, ended the stage at -47.2 ps instead of -57.4 ps. Its
detailed route, on guides read back from the stage and on fresh guides
alike, kept 10 to 200 shorts at the west pin edge of the east current
bank macro after fourteen passes, so the full second route was kept.
Those shorts came back with the full route once a new netlist moved
that macro by 0.32 um, to a place where an M5 track runs through the
centre of its pins (48 nm apart, one on every M4 track). The macros are
now also placed so that the M5 tracks pass at least 10 nm off the centre
of their pins, which moved the east current bank macro by two sites and
the west window macros by three.

The table below gives the figures of the stage before and after.

===============================  ============  ============
Figure                           First run     After
===============================  ============  ============
Overflow (tracks)                0             0
Setup at SS before repair (ps)   -203.7        -53.1
Setup at SS at the end (ps)      -57.4         -74.5
Hold at FF at the end (ps)       +0.6          -4.4
SRAM pins without access         2146          0
===============================  ============  ============

4. Unchecked
============

No congestion picture was drawn. The crowding was read from the router's
reports only.
