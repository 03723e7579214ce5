.. ----------------------------------------------------------------------
.. 117-port-registers.rst
.. Port registers of the 1.25 GHz grade
.. ----------------------------------------------------------------------

================================================
117 Port registers at 800 ps
================================================

1. Cause
========

Under the standalone constraints, release 1.2 had 26.2 to 40.3 ps of
setup slack on its interfaces at 888.9 ps, so every interface misses by
48 to 63 ps at 800 ps. The trial of run 116 showed why: ``ref_valid``
reached the stripe credit counter through 230 ps of logic, the readies
were combinational functions of search control ANDed with the reset
synchronizers, and ``res_ready`` and ``nbr_out_ready`` fanned out into
the enables of 74 and 131 flops.

2. Fix
======

Every input now enters a register at its pins and every output comes
from one, as the specification gives in section 4.6. The cycles were
counted before the RTL changed. Only the current block's pin register
lengthens a measured path, by one edge of the search latency.

=========  =================================================  ======  ========================
Interface  Change                                             Cycles  Bench figure
=========  =================================================  ======  ========================
ref        pin register, ready set one edge ahead             +1      none (stripes load
                                                                      a macroblock ahead)
cur        pin register, ready set one edge ahead             +1      search latency 10 to 11
nbr_in     entry register at the pins, hold register behind   0       crossing latency 3
nbr_out    output register loads a beat chosen ahead          0       crossing latency 3
res        head loads a beat chosen ahead, one gate from      0       none
           ``res_ready``
=========  =================================================  ======  ========================

The pin registers of ``ref``, ``cur`` and the crossing bus's west slice
joined the bus plan as stations. Left free, the placer put the west
slice's entry registers 30 to 60 um below the ``nbr_in`` pins, for
31.3 ps of placed slack on ``nbr_in_data``. In a region of the window
column's top, from 20 um below the lowest ``nbr_in`` pin, it had
60.6 ps.

3. Figures
==========

The bench gave 4,182 cycles a macroblock, a search latency of 11 and a
crossing latency of 3 (``signoff run signoff/ime_1250.toml --only
lock,design,bench``). Coverage reached 99.4% of lines and 99.1% of
branches. The mutants of 29 of 30 draws and 19 of 20 in control were
caught. The two survivors are listed in section 4.

The worst slack of each interface is given below, at SS for setup and
at FF for hold. The placed figures are ``make port-slacks-placed`` with
ideal clocks, before hold repair, and the finished figures are ``make
port-slacks`` under the standalone constraints of the hand-off, on the
layout of commit 1d1deec.

=========  ===============  ===============  ==============  ==============
Interface  Setup placed ps  Setup final ps   Hold placed ps  Hold final ps
=========  ===============  ===============  ==============  ==============
ref        92.6             31.3             1.6             21.4
cur        125.7            30.6             -1.2            29.1
nbr_in     60.4             23.5             56.2            14.7
nbr_out    127.2            35.7             31.3            25.0
res        179.1            37.2             21.0            26.9
s_axi      388.6            146.1            8.1             13.9
axi_phase  311.4            123.9            6.9             74.1
=========  ===============  ===============  ==============  ==============

The finished setup slacks lie between 23.5 and 37.2 ps at 800 ps,
against 26.2 to 40.3 ps of release 1.2 at 888.9 ps. The port registers
lie within 6.1 ps of their mean arrival at SS (``make check-clock``).

4. Not met or not checked
=========================

Two mutants survive. Bit 50 of the store read in the result queue
(bit 2 of a stored beat's macroblock index) stuck at 0 is caught by no
run, because beats reach the five-entry store only under a long stall
of the sink, and the locked bench stalls it only at macroblocks 0 to 3.
The reset value of the drain counter of search control set to 4 keeps
the array clock on four cycles longer after a reset and changes no
output that the bench sees. Neither got a new test, because the bench
is locked and no extra bench was written.

The placed hold figures are those before repair, and the repair of the
finished layout met hold at FF.
