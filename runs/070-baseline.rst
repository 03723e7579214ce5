.. ----------------------------------------------------------------------
.. 070-baseline.rst
.. Release 1.0 at the slow corner, drop, power and hold buffers
.. ----------------------------------------------------------------------

======================================
070 Baseline of release 1.0
======================================

1. Run
======

The finished layout of release 1.0 (commit 3ab9f81, rebuilt
byte-identically) was read as it stands, before any change of 1.1. The
sign-off power and drop checks ran on it at SS with the workload's
activity:

- ``signoff run signoff/ime.toml --only power,ir`` (slow corner)

Its report names the DEF of the release layout (sha256 d543c6c0...).

The hold buffers of its route stage databases (``9_cts.odb``,
``10_global_route.odb``, ``11_detail_route.odb`` and ``12_finish.odb``)
were counted with ``make hold-buffers`` at commit d49778b, which runs
``scripts/hold_buffers.tcl`` in the layout tool and writes
``reports/hold_buffers.txt`` beside the databases (committed as
``runs/excerpts/070-hold-buffers.txt``).

2. Static drop at SS
====================

The sign-off drop check judges each rail at SS with static supplies over
the 47 M9 pin shapes of its net. Both worst points lie at the west end
of the rows between the first two window slots, as in run 030::

    drop/VDD pass 1.9425 % (at most 3), 12.2 mV at input6121 (2.43, 139.05)
    drop/VSS pass 0.92349 % (at most 3), 5.82 mV at input6128 (2.43, 138.78)

The drop on each rail is listed below.

=====  ========  =======  ========
Rail   Drop (%)  mV       Limit
=====  ========  =======  ========
VDD    1.94      12.2     3%
VSS    0.92      5.82     3%
=====  ========  =======  ========

The power check ran the workload (``test=workload``, mode ``func``) over
35,265.6 ns with 100% of 324,649 pins annotated::

    total pass 122.9 mW on the run test=workload, mode func, corner SS

3. Power at SS
==============

The power of the workload at SS is split below into the SRAMs and the
standard cells. The SRAM figure is what their Liberty views and the
sign-off macro power state, so it is an estimate.

===============  ==========  =====
Part             Power (mW)  Share
===============  ==========  =====
SRAMs            78.94       64.2%
Standard cells   44.00       35.8%
Total            122.94      100%
===============  ==========  =====

4. Hold buffers by stage
========================

The finished block contains 88,196 standard cells besides fill and taps,
and 7,463 of them are hold buffers. The repair names them ``hold``
followed by a number (5,053 BUFx2, 2,406 BUFx4 and 4 BUFx3). Each buffer
was given to the stage whose database first holds its name. Every stage
numbers its new buffers above all names of the stage before, and no
buffer of an earlier stage is gone by the finished database, so no name
is reused.

The stage logs give the same counts. The clock stage reported::

    [INFO RSZ-0046] Found 2103 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3944 hold buffers.

Its setup repair had inserted 156 hold buffers on 48 endpoints first,
but that whole setup repair was taken back, and ``9_cts.odb`` holds
none of them. The global route stage inserted 39 and 6 hold buffers
inside its setup repair and 1,758 on 305 endpoints in its hold repair.
The routed stage inserted 1,716 on 19 endpoints in its first round,
which left a hold slack of 10.5 ps at FF, above the 10 ps margin, so
no further round ran. Finishing adds none.

The count of each stage is given below. The endpoints are the register,
SRAM and port pins that the buffers of the stage lead to, which is more
than the failing endpoints of the log, because a buffer that drives
logic or a shared chain reaches every endpoint behind it.

=================  =========  ===========  =========  ==========  =====
Stage              In log     In database  Endpoints  Area (um2)  Share
=================  =========  ===========  =========  ==========  =====
Clock tree         3,944      3,944        2,980      344.29      52.8%
Global route       1,803      1,803        1,737      144.56      24.2%
Routed, round 1    1,716      1,716        1,714      125.42      23.0%
Finish             0          0            0          0.00        0%
All                7,463      7,463        5,147      614.27      100%
=================  =========  ===========  =========  ==========  =====

5. Hold buffers by cause
========================

The cause of a buffer is read from connectivity alone. Its chain of hold
buffers is followed forward, through logic where a buffer drives a gate,
to the register, SRAM and output port pins it reaches, and back from the
head of the chain through logic to the registers, SRAM outputs and input
ports behind it. The ports that the SDC holds constant or takes out of
hold timing (``clk``, ``scan_en``, ``test_mode``, ``rst_n`` and
``s_axi_aresetn``) launch no path. An endpoint on an SI pin is a scan
path whatever its startpoint. A fan-in that holds an input port counts
as a port path. One that holds SRAM outputs but no port counts as
other, because an SRAM output is none of the named startpoints. A
buffer whose endpoints fall under several causes goes to the first of
them in the order of the table. The
endpoints of a row are every pin of that cause which its buffers reach,
so a pin can be counted in more than one row and stage.

The counts by cause and stage are listed below.

==========================  ============  =======  =========  ==========
Cause                       Stage         Buffers  Endpoints  Area (um2)
==========================  ============  =======  =========  ==========
Input port to SRAM input    all           0        0          0.00
Register to SRAM input      clock tree    1,588    1,188      133.76
\                           global route  58       76         4.49
\                           routed        57       58         4.18
\                           all           1,703    1,287      142.43
Input port to register      clock tree    804      353        69.23
\                           global route  645      619        54.98
\                           routed        44       41         3.24
\                           all           1,493    670        127.44
Scan path (SI pin)          clock tree    1,484    1,255      135.19
\                           global route  954      867        73.83
\                           routed        1,468    1,450      107.16
\                           all           3,906    2,773      316.18
Register to register        clock tree    68       220        6.12
\                           global route  146      204        11.26
\                           routed        145      164        10.66
\                           all           359      509        28.04
To an output port           routed        2        1          0.17
\                           all           2        1          0.17
Other                       all           0        0          0.00
All causes                  all           7,463    5,147      614.27
==========================  ============  =======  =========  ==========

Scan paths take 3,906 buffers (52%). For 3,826 of them the chain starts
straight at the output of the register ahead in the chain, with no
logic between. They are also most of what the routed stage adds (1,468
of 1,716). The SRAM inputs take 1,703 buffers and the input ports 1,493,
against the 1,300 estimated in run 011. The 481 SRAM inputs of run 011
were endpoints within the margin before repair at an earlier commit,
which is not the measure of the 1,287 SRAM pins reached here. Of the port buffers, 587 sit on a fan-in that
holds registers too, which the rule above gives to the port. 267
buffers lead to endpoints of more than one cause and 468 drive logic
ahead of their endpoint. No buffer came out as other.

Every endpoint is padded to ``hold_margin`` (10 ps, ``flow/settings.tcl``)
on top of the 10 ps hold uncertainty of ``constraints/func.sdc``, so
the repair aims at 20 ps above the hold requirement of each pin at FF
(the SRAM inputs need 50 ps of their own).

6. Failing inputs
=================

``make hold-buffers`` with ``ROUTE_DIR`` set to an empty folder stops at
the first stage, and make exits 2::

    hold_buffers: no database /tmp/count_try/empty/9_cts.odb

A name list of ``10_global_route`` with one id replaced by ``x`` stops
the count of the finished database with exit 1::

    hold_buffers: .../reports/hold_names_10_global_route.txt:2 unparsed: hold8828 x

With ``hold8828`` struck from that list, as if the buffer had been
removed and put back, the count gave one reused name and moved that
buffer from the clock tree to the routed stage. Ids of the kept
buffers that change order stop the count, because reuse can then not be
told apart.

7. Not checked
==============

The causes rest on connectivity, not on the timing of each path. Where a
fan-in holds both input ports and registers (587 buffers), the path that
needed the buffer was not found by timing. The endpoint counts are not
the failing endpoints that each repair found, and they overlap between
stages.

The routed stage repairs in rounds within one session, and only its
result is stored, so the rounds are told apart by its log alone (one
round ran). The buffers that the global route stage inserted inside its
setup repair (45) are likewise told apart from its hold repair (1,758)
by the log, not by the database.

Whether the functional constraints need the scan path buffers, with
``scan_en`` held at 0, was not checked. The shift mode
(``constraints/shift.sdc``) was not timed here.

The power rests on activity from a run without cell delays, so glitch
power is left out, and the SRAM power is an estimate. Current density
was not judged.
