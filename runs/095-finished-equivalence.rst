.. ----------------------------------------------------------------------
.. 095-finished-equivalence.rst
.. Equivalence proof of the finished netlist against the RTL
.. ----------------------------------------------------------------------

=========================================
095 Equivalence of the finished netlist
=========================================

1. Run
======

The finished netlist is now proved equal to the RTL by the equivalence
checker, with the same job as the synthesized and placed netlists, and
``make signoff`` runs the proof among its own checks. The proof ran at
commit e18a183 as ``make equivalence-finished`` on the finished netlist
of release 1.0, the build of run 061 at commit 3ab9f81 (``ime.v``,
35,751,601 bytes, MD5 a57288636ed42005dc10d8100f287c8e), with the
synthesized netlist and reference of the same build. The checker found
no difference, and its own proof checker accepted the certificate of
the proof, so the job ended with exit 0. The checker's verdict lines
stand in the tools README, section 5.

The netlist differs from the placed one by the clock tree, the hold
buffers, the resized and swapped cells, and the fill cells. The counts
below were taken from the netlist itself.

==============================  ==========
Instances                       Count
==============================  ==========
Hold buffers (``hold*``)        7,463
Repair buffers (``rebuffer*``)  4,485
Clock buffers                   433
Fill cells                      629,919
Tap cells                       5,283
==============================  ==========

The fill and tap cells have no function and are dropped by the checker,
635,202 instances in all. The scan output ports are taken off a copy of
the netlist and off the reference, and ``scan_en`` and ``test_mode`` are
held at 0, as in the placed job. No point was left undecided, so the
scan chains, the hold buffers and the clock tree needed no hint beyond
the synthesis stages that every job is given.

2. Results
==========

The checker compares the design at its ports and at the SRAM pins, with
the registers of both designs free rather than paired by name. Every
compare point of the reference has a partner in the netlist, and all of
them were proved. The figures of the run are given below.

===========================================  ===========  ===========
Figure                                       Reference    Netlist
===========================================  ===========  ===========
Top inputs                                   414          414
Register outputs taken as free               10,799       10,732
Other free variables                         1,408        1,408
Compare points, outputs                      174          174
Compare points, register inputs              9
Compare points, SRAM input pins              1,568        1,568
Compare points proved                        1,751
Compare points left open                     0
Instances dropped                            0            635,202
===========================================  ===========  ===========

The resources of two runs of the job on the same inputs are given
below.

===========================================  ===========  ===========
Figure                                       First run    Second run
===========================================  ===========  ===========
Checker wall time, 4 threads                 50.5 s       46.5 s
Checker CPU time                             131.7 s      121.0 s
Checker peak memory                          1.9 GB       2.0 GB
``make equivalence-finished``, wall time     59 s         49 s
===========================================  ===========  ===========

The job takes under a minute, but CI builds the layout only up to
detailed placement and has no finished netlist, so the proof runs in
``make signoff`` alone.

3. Checks seen to fail
======================

The job failed on each of the two bad inputs below. The changed netlist
was a copy in a build folder of its own (``BUILD=`` on the command line),
with the synthesis outputs of the same build copied beside it, and was
not committed.

==========================================  ====================================================
Bad input                                   Result
==========================================  ====================================================
Copy of the finished netlist in which the   Not equivalent, exit 1, after 13 min 22 s and
majority gate ``_135715_`` of the adder     13 min 35 s in two runs (checker wall time 799 s
of ``comp_row[5]`` in column 0 is an OR     and 812 s). Both saw the first difference at
gate (``OR3x1``)                            ``addr_in[1]`` of the reference statistics SRAM in
                                            frame 5,998. Neither diagnosis named the changed
                                            cell
``FINAL_NETLIST`` naming a missing file     The job stopped before the checker started
==========================================  ====================================================

The target printed these lines::

    equivalence of finished failed with exit 1
    equivalence of finished: no build/final/missing.v

The changed gate feeds one bit of a compensated row sum, which reaches a
port or SRAM pin only through the accumulators and the best vector
choice. The checker needed 5,998 frames to show it, which is why the
fault took about 16 times as long as the proof.

4. Sampled points of the sign-off RTL check
===========================================

The RTL check of the sign-off command rests 1,217 of its 33,929 compare
points on 20,000 random cycles (runs/061-signoff.rst). They are register
next states, and they lie in five modules, not only in the compensated
rows of the cost array. The groups are listed below from the release
run's list of points.

==========================================  ======
Registers                                   Points
==========================================  ======
``u_cost_array`` column ``comp_row``        192
``u_cost_array`` column ``plain_row``       192
``u_cost_array`` held ``east.sum``          110
``u_cost_array`` held ``west.sum``          118
``u_cost_select.comp_scaled``               288
``u_cost_select.vector_cost``               109
``u_current_buffer.product``                104
``u_current_buffer.row_sum``                27
``u_current_buffer.idle_dc``                14
``u_current_buffer.half_deviation``         10
``u_stats_estimator.gain_product``          20
``u_stats_estimator.lookup_entry``          4
``u_window_buffer.row_sum``                 11
``u_window_buffer.row_deviation_high``      9
``u_window_buffer.row_deviation_low``       9
==========================================  ======

Every group is a sum or a product. The proof of this run covers them,
since every register of the finished netlist acts on the ports and SRAM
pins that it proved. It proves them at the boundary of the block, not
register by register. The synthesis stages, which every job is given as
hints, are what carry the checker through the arithmetic. Two further
runs on the same inputs, each changed in one setting, show this. They
are compared below with the job as committed.

==================================  =========================  ==========
Job                                 Result                     Wall time
==================================  =========================  ==========
As committed                        Equivalent, exit 0         50.5 s
Without the synthesis stages,       No answer, exit 2, budget  13 min 19 s
budget 900 s                        used up, no relation
                                    found between the
                                    registers
Registers paired by name            No answer, exit 2, 17,995  3 min 15 s
                                    registers without partner
==================================  =========================  ==========

The paired run cannot succeed with this reference, because its word
registers carry other names than the netlist's flops, and the treatment
of an x in the reference that the findings ask for needs free registers
in any case. The sign-off check is unchanged and still reports the 1,217
points as sampled.

5. Not checked
==============

The proof holds only with ``scan_en`` and ``test_mode`` at 0, so scan
shift is left to the scan shift check and the scan outputs are not
compared. Glitches on clocks and resets are not looked for, because two
clocks meet. A register that differs from the RTL without ever reaching
a port or SRAM pin is not found, which is the meaning of equivalence at
the boundary. The SRAMs are compared at their pins alone. The whole
``make signoff`` was not run with the new check.
