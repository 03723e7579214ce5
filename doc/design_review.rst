=======================================
Bandoneon-IME design review
=======================================

1 Findings
==========

The architecture was reviewed before design work against the
requirements, with concrete cases worked through the plan. A second
reading of the plan and the requirements added the cases R10 to R13. Each
finding that held is listed below with its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named by
their plusargs (``test=NAME``) in tb/ime_tb.sv.

======  ==========================================  ========  ============================================  ==================================================
Case    Failing case                                Severity  Fix                                           Covered by
======  ==========================================  ========  ============================================  ==================================================
R1      A core reset while the neighbour's four     high      Every result beat carries its beat index      bench ``core_reset``
        result beats cross the block cuts the                 and the macroblock's sequence bit. The
        group, and mode decision then groups every            specification states how many beats a
        later beat of that neighbour wrongly.                 core reset can drop (8 result, 6 crossing).
R2      The stripes of macroblocks 0 to 2 arrive    high      The row start fill reads those stripes        bench ``two_rows``, four-state
        in the row start fill and are never the               back for their MAD, and the bank swap         reset simulation
        idle spare, so their MAD is never                     waits for the spare's statistics.
        computed and the estimator reads a stale
        or unknown entry.
R3      A zero gain seed or flat current blocks     high      Seeds and refined gains are held between      bench ``fade``
        drive the running gain toward zero, where             16/64 and 255/64.
        1/gain is undefined.
R4      An AXI reset or a register write changes    medium    Search parameters are shadowed at each        bench ``lambda``,
        lambda in the middle of a macroblock, so a            macroblock start, and seeds are taken by      bench ``axi_reset``
        worse candidate replaces the best.                    a frame-start row command.
R5      A statistics read during a core reset is    medium    ``axi_regs`` answers statistics reads         bench ``registers``
        accepted and never answered.                          itself with SLVERR while the core is in
                                                              reset.
R6      In a panning fade the co-located reference  high      MAD_ref is taken from the grid macroblock     bench ``pan_fade``
        block is flat while the match is textured,            nearest the best compensated match,
        so the gain ratio saturates.                          index n + ((dx + 8) >> 4), clamped to
                                                              the row.
R7      The latency table skipped the macro's own   high      The read data goes straight into the          bench ``workload`` and ``long_row``
        input register, so every station moved                stripe select, registered with the            (``search_latency_cycles``, runs/050-tests.rst),
        one edge and the spare cycle was lost.                distribution copy at the array's west         RTL assertion in ``ime``
                                                              edge. The best update is at edge 10.
R8      The current bank's channel cannot hold 16   medium    Eight multipliers process one row every       runs/006-placed-timing.rst (channel 49%, strip 53%)
        multipliers, the 256-bit select and 256               two cycles in a strip below the bank, and
        flops beside 1,042 macro pins.                        the channel is about 28 um.
R9      At 8 columns eight engines reach only 55%   medium    None to the rule. The column count            runs/000-first-synthesis.rst
        of 4Kp60.                                             nearest 50,000 cells is taken and the
                                                              README states the rate.
R10     Gain was clamped after the offset was       high      ``gain_blk`` is clamped before the offset     bench ``gain_clamp``
        derived from it, so a flat grid block                 is derived, and a zero MAD_ref uses the
        biased the offset by hundreds of levels.              old gain.
R11     A reset of one domain left the reference    high      Either reset ends the row and discards        bench ``core_reset``,
        and current streams without a known start,            partly loaded inputs. Both ready outputs      bench ``axi_reset``
        so every later row was stored at the wrong            stay low until the next row command, from
        address.                                              which both sources start at beat 0.
R12     The number of stripes in a row had two      high      A row of L macroblocks takes exactly          bench ``long_row`` (rows of 240, 1
        readings (L + 4 or L + 5), and the extra              L + 4 stripes and L current blocks, and no    and 2 macroblocks)
        stripe shifted the next row's window.                 stripe is taken during the last block.
R13     Results did not say whether gain and        medium    Each result carries the gain and offset       every bench run (result
        offset were those searched with or the                that compensated the block, captured          beats compared with the
        refined ones.                                         before the estimator refines them.            model)
======  ==========================================  ========  ============================================  ==================================================

2 Release 1.1 findings
======================

The changes of release 1.1 to the grid, the clock arrivals and the hold
repair were reviewed against the requirements and the run records of
release 1.0, with cases worked through the new grid, earlier clock
arrivals and smaller repair margins. Each finding is listed below with
its fix and the run that covers it.

======  ==========================================  ========  ============================================  ==================================================
Case    Failing case                                Severity  Fix                                           Covered by
======  ==========================================  ========  ============================================  ==================================================
C1      Setup into the SRAMs keeps over 350 ps, so  high      Skew over every flop and SRAM pin is held     ``make check-clock`` at SS, TT and FF with a 70 ps
        nothing stops an early SRAM clock at the              within 70 ps at SS on the routed layout, and  bound on each 1.1 layout (runs/081-hold-repair.rst,
        edge of the skew window, while rebuilds               each SRAM's clock level is judged at its      runs/100-integration.rst, runs/101-signoff.rst)
        have moved the skew by up to 27 ps.                   pin, wire included.
C2      One worst-slack difference between the      high      Each repair stage has its own margin. The     runs/080-hold-margins.rst (per-endpoint
        flow and sign-off sets the repair margin,             routed one covers the largest per-endpoint    differences on three layouts), whole sign-off of
        and the same setting drives every repair.             difference at FF over three layouts, with a   the 1.1 layout (runs/101-signoff.rst)
                                                              reserve (specification, section 5.1.1).
C3      M8 under the M9 straps of its own net       medium    The drop comes from the rail feed spacing,    sign-off drop at SS and DRC per rule against
        adds no feed, so the rails would be fed               derived at SS (specification, section 6),     release 1.0 (runs/071-m9-grid.rst,
        every 5.4 um as with M9 alone.                        with a VDD strap on the west core edge.       runs/101-signoff.rst)
                                                              M8 lies only where it meets every M8 rule.
C4      The hold buffers were put mainly at the     medium    The buffers were counted by cause and stage   runs/070-baseline.rst (count of release 1.0),
        SRAMs, while the counts showed other                  first. Scan paths took 52%, and the repair    runs/081-hold-repair.rst and
        causes, and an SRAM offset chosen at SS               padded endpoints that already met its         runs/100-integration.rst (count of the 1.1
        shrinks by about 1.6 times at FF.                     margin, so the margins and the padding were   layouts)
                                                              set from those counts.
C5      Shift-mode hold is outside the flow, so a   medium    Every hold repair and the power recovery      sign-off hold of the shift mode at FF on each 1.1
        smaller margin could leave a scan hop                 time the shift mode at FF as well.            layout (runs/081-hold-repair.rst,
        between the register interface and the                                                              runs/101-signoff.rst)
        core negative.
======  ==========================================  ========  ============================================  ==================================================

3 Release 1.2 findings
======================

The range edge ECO (specification, section 9) was reviewed against the
requirements, the plan and the RTL of the result path. The flags were
worked through the bypass, both store writes, both references,
back-to-back macroblocks and a full queue, and were found right in each.
The findings concern how the ECO is built, bounded and verified, and
each is listed below with its fix and the run that covers it.

======  ==========================================  ========  ============================================  ==================================================
Case    Failing case                                Severity  Fix                                           Covered by
======  ==========================================  ========  ============================================  ==================================================
E1      Gate and net names differ between the       high      Nets are matched by function and joined by    cone report (no copied gate reads ``res_ready``,
        netlists, so a copied cone brings its own             their drivers, so the new data inputs use     two joined nets on its paths) and ``res_*`` port
        ``pop``, ``head_free`` and ``head_load``              the existing select nets. The ``res_*``       slacks at SS and FF against release 1.1
        gates onto ``res_ready``, a port with                 port slacks are reported against release      (runs/111-eco1-layout.rst), hand-off read-back
        39.2 ps of setup at SS. The timing views              1.1, and the hand-off views are built from    on the ECO layout (runs/112-signoff.rst)
        would stay those of release 1.1.                      the ECO database.
E2      A bound of twice the synthesis difference   high      The goal bounds the net change (cells added   goals of ``signoff/ime_eco1.toml`` in the ECO's
        on cells_added fails by construction,                 less cells removed), and cells added are      sign-off (runs/112-signoff.rst)
        because cells_added counts every copied               recorded beside the copied cone.
        gate and every repair buffer, while the
        swept gates show only in cells_removed.
E3      One patch for RTL and bench lets a +31      high      Two patches. The bench patch is written       directed edge cases in the bench run
        decoded as ``dx[4:0] == 11111`` (which                from the specification by an author other     ``test=vectors`` and mutants on the patched copy
        also fires for -1) pass everywhere, and a             than the RTL patch's, and the directed        (runs/112-signoff.rst)
        thirteenth bench run fails the design                 cases join an existing run.
        check.
E4      The locked expected beats carry zero        medium    make writes the expected beats again from     every bench run of the ECO configuration
        flags, so the patched RTL fails every run             the patched model into the copy, and the      (runs/112-signoff.rst)
        whose winner lies on an edge.                         ECO's design file points at them.
E5      Timing repair can resize or move start      medium    Start cells are don't-touch and locked        frozen check of the ECO's sign-off, with only
        cells, which breaks the placement keep and            during repair, which adds new buffers only.   the swept gates excepted (runs/112-signoff.rst)
        the cells_moved goal.
======  ==========================================  ========  ============================================  ==================================================

4 Release 2.0 findings
======================

The 1.25 GHz grade of release 2.0 was reviewed before the work began,
against the requirements, the limits of the grade and the records of
releases 1.1 and 1.2 (specification, interface, result queue RTL,
constraints and runs). The grade was first set at 1.2 GHz, and the first
finding moved it to 1.25 GHz. Each finding is listed below with its fix
and the test or run that covers it.

======  ==========================================  ========  ============================================  ==================================================
Case    Failing case                                Severity  Fix                                           Covered by
======  ==========================================  ========  ============================================  ==================================================
S1      Seven engines at 1.2 GHz do not carry       high      The grade is 1.25 GHz, set from the busiest   row start fill measured in the bench, busiest
        4Kp60. Whole rows put 20 of the 135 rows              engine's rows and fills at the limit, which   engine's frame time in the README
        on the busiest engine, 20,620,800 cycles              leaves 10,626 cycles for each fill            (runs/118-throughput.rst)
        at the limit plus 20 row start fills,                 (specification, section 4.4).
        against 20,000,000 cycles in a frame.
S2      A registered ``res_ready`` breaks           high      ``res_ready`` stays live and reaches the      every bench run with backpressure on the locked
        valid/ready. The head advances on a stale             head register's load enable through one       testbench, ``res_ready`` setup slack under the
        ready, so a beat is taken twice or lost               gate, with the next beat chosen ahead of      standalone constraints (``make port-slacks``,
        and mode decision drops the macroblock.               time (specification, section 4.6).            runs/117-port-registers.rst)
S3      Every interface misses at 800 ps, by 48 to  high      Every input enters a register at its pins     worst setup and hold of each interface under the
        63 ps on the slacks of release 1.2, and no            and every output, readies included, comes     standalone constraints on the trial placement and
        RTL station shortens a path from a pin to             from one. Port registers are clocked within   the final layout (``make port-slacks-placed``,
        its first register.                                   40 ps with hold at FF met (specification,     ``make port-slacks``,
                                                              section 4.6).                                 runs/117-port-registers.rst), sign-off's port skew
                                                                                                            item
S4      The faster grade raises the ``VDD`` drop    medium    The grid and straps stay those of release     sign-off's drop at SS, ``make check-outline``
        above the 2.19% of release 1.2, and a                 1.2, and the drop is held within 3% through   (pins and M9 straps against release 1.2)
        denser feed would move the M9 straps,                 power (specification, section 6.4).
        which are the supply pins.
S5      Spare flops with a tied clock are           medium    Each spare flop's clock is on ``clk`` with    sign-off's logic and timing checks on the spare
        unconstrained endpoints, which fail                   its data tied, off the scan chains            cells at the trial layout (runs/116-trial.rst),
        sign-off's constrained check from the                 (specification, section 6.5).                 whole sign-off of release 2.0
        first placement on.                                                                                 (runs/120-signoff.rst)
======  ==========================================  ========  ============================================  ==================================================

5 Release 2.1 findings
======================

The plan of release 2.1, the result stall flags as a metal-only change
on the layout of release 2.0, was read against the requirements with
concrete cases. Each finding is listed below with its fix and the test
or run that covers it.

======  ==========================================  ========  ============================================  ==================================================
Case    Failing case                                Severity  Fix                                           Covered by
======  ==========================================  ========  ============================================  ==================================================
F1      Firmware writes the next frame-start        medium    ``STATUS`` bit 4 takes bit 3 (or its set      bench ``vectors`` (frame-start command written
        command while the last row of a frame                 term) at each frame-start take and holds it   ahead of a stalled row, bits 4 and 3 read 10
        runs. A stall there sets the flag, the                through the next frame, while bit 3 clears.   during the next frame), ``backpressure`` and
        waiting command is taken one cycle after              Both clear at a core reset and keep their     ``axi_reset`` (runs/129-eco1-bench.rst)
        the row ends and clears it, so the flag               value at an AXI reset (interface, section
        holds for one ``clk`` cycle, which no read            4.3). A second spare flop holds bit 4.
        can target.
F2      Judging the ECO only against its start      medium    The criterion against release 1.2 stays a     ``make check-drc-cells`` against release 1.2 and
        passes the rises of release 2.0 against               pending row for both configurations, and      ``make eco-drc-start`` against release 2.0 on the
        release 1.2 by construction, and new via              the README says that neither is signed off    ECO layout, which fails by one M4.S.5 marker on a
        landings can add M4.S.5 markers even                  by the project's own checks. The criterion    tapped net's branch, the pending list
        against the start.                                    against the start is the ECO's own goal.      (runs/131-signoff.rst)
F3      The scan link through the flag flop fails   low       The ECO writes its own chain file, the        ``make eco-check-place``, seen failing on a
        the chain tracer, which follows SI back               tracer accepts a plain flop behind an AO22    missing inverse leg and on a wrong data leg, and
        only through buffers and inverters, and               with legs ``scan_en`` and its inverse and     ``make eco-scan-shift`` through every chain
        the chain cover, and the shift simulation             checks that ``scan_en`` reaches it, and each  (runs/130-eco1-layout.rst)
        reads the start's chain file. A flop on a             flag flop joins a chain of 686 flops.
        chain of 687 breaks the balance.
======  ==========================================  ========  ============================================  ==================================================

Two risks were raised that needed the netlist. The set term taps nets
near the worst setup path of release 2.0, and no start cell may be
resized. Each tap's sign-off slack after the change is given in
runs/130-eco1-layout.rst, and the worst setup slack stays +5.8 ps. A
tapped net may carry M6 or M7 wires that the held layers forbid
rerouting. One tapped net (``_013456_``) does, so a tapped net keeps its
wires and gains only a routed branch from its driver, and the frozen
check passes on M6 to M9 and V5 to V8.

6 Release 2.2 findings
======================

Three faults of release 2.1 were found after its release. Each is listed
below with its fix and the test or run that covers it. Each test fails
on release 2.1.

======  ==========================================  ========  ============================================  ==================================================
Case    Failing case                                Severity  Fix                                           Covered by
======  ==========================================  ========  ============================================  ==================================================
G1      A ``ROW_CMD`` handshaken at the first       high      Only a held command counts as a full          bench ``registers`` (a write and a ``STATUS``
        ``axi_clk`` edge after the take of the                buffer, so that write is refused while        read at each edge from -4 to +9 cycles around
        buffered command is answered OKAY and                 ``STATUS`` bit 1 still shows the buffer       eight takes), runs/133-r22-layout.rst
        lost, ``cmd_valid`` never falls, and the              full (interface, section 4.1).
        engine hangs until a reset.
G2      Each reset asserts asynchronously and is    high      Each domain takes the other's reset through   ``make reset-crossing``, bench ``core_reset`` and
        sampled as data by the other domain's                 a two-stage synchronizer of its own clock,    ``registers`` (resets at eight points of a cycle,
        registers, which can decide differently at            and the documents state the added edges       reads aimed at each edge), runs/133-r22-layout.rst
        one edge: a statistics read is answered               (specification, section 5.2). The readies
        never or twice, or a frame-start take                 and valids at the pins keep their
        loads only some seeds.                                asynchronous gates.
G3      The flow's drop analysis counts the SRAMs   medium    The flow reads the SRAM power from the        ``make check-place`` on the drop reports of
        at the power of the 1.125 GHz part, 10%               grade's limits file and writes what it        placement and the finished layout, seen failing
        below the grade's figures.                            counted.                                      on a report of the old figures
======  ==========================================  ========  ============================================  ==================================================
