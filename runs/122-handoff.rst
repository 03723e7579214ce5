.. ----------------------------------------------------------------------
.. 122-handoff.rst
.. Hand-off parasitics and the read-back of the views
.. ----------------------------------------------------------------------

=====================================================
122 Hand-off parasitics and view read-back
=====================================================

1. Run
======

The read-back of the timing views failed in run 120 on one hold figure,
and ``make check-handoff`` depended on it passing, so the hand-off was
never compared with the sign-off record. The comparison now runs once
the read-back has run, whatever its result, and still fails on a view
outside its tolerance. Both targets ran on the layout of run 120
(DEF sha256 5ba4fa3b4855).

2. Extraction
=============

With the flow's own parasitics the comparison failed on setup::

    worst setup     20.0 ps, sign-off      5.8 ps, difference  +14.2 ps (at most 5.0): FAIL
    worst hold       7.9 ps, sign-off      7.4 ps, difference   +0.5 ps (at most 5.0): pass

The same netlist and constraints timed with sign-off's own SS
parasitics gave +5.86 ps, on the path that sign-off reports (search
control to ``u_ref_port/pin_ready``), so the whole gap is extraction.
The flow extracts with the layout tool's own engine and the platform's
rules, and sign-off with the open extractor, the same rules and the
platform's cut resistances. Over all nets sign-off's capacitance is
7% lower, but on nets above 8 fF it ranges up to 1.31 times the
flow's. The long nets of the worst path are listed below.

=================  ============  ==========  =============
Driver             Net           Flow (fF)   Sign-off (fF)
=================  ============  ==========  =============
``_128107_``       ``_060069_``  12.44       14.04
``_128108_``       ``_060070_``  10.34       11.19
``_135448_``       ``_067410_``  5.43        5.75
``load_slew5929``  ``net5913``   15.51       16.50
=================  ============  ==========  =============

Setting the cut resistances before the layout tool's extraction left its
result unchanged (+20.0 ps). The hand-off SPEF is therefore extracted
from the finished DEF by the open extractor with the platform's rules
and cut resistances (``scripts/handoff_extract.tcl``, 37 s). Its nets
equal those of sign-off's SS parasitics line for line, and the timing
views and standalone constraints are now written from it. The
comparison then passed on both slacks::

    worst setup      5.9 ps, sign-off      5.8 ps, difference   +0.1 ps (at most 5.0): pass
    worst hold       7.4 ps, sign-off      7.4 ps, difference   +0.0 ps (at most 5.0): pass

The flow still repairs on its own extraction. Its last setup slack is
therefore 14.2 ps above sign-off's on this layout, which the placed
setup margin of 36.7 ps (run 116) already covers.

3. Views
========

The read-back still fails on ``s_axi_arvalid``, whose hold slack through
the view is below the netlist's at SS and TT. The other 566 ports agree
within 2 ps at every corner.

======  ==============  ==============  ===========
Corner  Netlist (ps)    View (ps)       Difference
======  ==============  ==============  ===========
SS      79.1            76.1            -3.0
TT      52.0            49.7            -2.3
FF      37.8            35.7            -2.0 (within)
======  ==============  ==============  ===========

In a session of the view's own (the layout tool at SS, first with the
flow's parasitics), the port was given an input delay of 0 on ``clk`` and no
hold uncertainty, which is the frame in which the view states its hold
arcs. The timer's worst margins were 126.29 ps for a falling input
(``u_axi_regs/read_data[3]``) and 66.00 ps for a rising one
(``u_axi_regs/read_data[5]``), against 129.37 and 80.49 ps in the
written view. The view is thus 3.1 and 14.5 ps more pessimistic than
the timer that wrote it, and only the falling arc binds. The following
did not change the written arcs or explain the gap:

- views written from the netlist instead of the database, and with
  every input transition set to 0,
- false paths and disabled data pins that left one endpoint,
- the derates removed, and the case analysis of ``scan_en`` and
  ``test_mode`` removed,
- the slews at the data pins, which differ by about 10 ps between the
  earliest and the latest arrival there,
- the side inputs of the gates on the two paths disabled, which moved
  the written arcs by at most 1.5 ps.

A 20 fF load on the data net of ``read_data[5]`` or ``read_data[3]``
lowered the written rising or falling arc, so the view binds on the
same endpoints as the timer, and the next endpoint in the view again
stood 15.3 ps (rising) and 1.7 ps (falling) above the timer. The gap
thus lies on the data side of each path rather than in one endpoint's
clock. With the hand-off parasitics the gaps at the binding endpoints
were 14.4 and 3.0 ps, and 15.1 and 3.1 ps with the derates removed.

Sign-off's timer, run by hand on the same netlist, hand-off SPEF and
constraints at SS, gives this port 96.9 ps of hold on the same path to
``read_data[3]``. The layout tool's timer gives 79.1 ps, mainly because
it times the falling arc of ``_081148_`` (AO332x1, B2 to Y) at 22.0 ps,
where sign-off's timer takes 38.6 ps, the fastest conditional arc of the
library derated by 5%. The view, at 76.1 ps, thus stands 20.8 ps below
sign-off's timing of the port.

The cause inside the view writer was not found. The view is
pessimistic, so the top can only over-fix hold at this port. The
read-back keeps its 2 ps tolerance and fails, and the item stays in
``signoff/pending``.

4. Not checked
==============

The view writer's arcs were compared with its own timer at SS only.
The TT and FF gaps are taken from the read-back.
