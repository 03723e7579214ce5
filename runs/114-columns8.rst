.. ----------------------------------------------------------------------
.. 114-columns8.rst
.. The range edge case with the block built at 8 columns
.. ----------------------------------------------------------------------

================================================
114 Range edge case at 8 columns
================================================

1. Run
======

The bench of the patched copy reads the column count from the CONFIG
register and takes the expected beats of that count, which
``model/make_cases.py`` writes for 16 and 8 columns. Until this run only
16 columns were simulated. ``scripts/columns8.sv`` is a second top whose
``defparam`` sets the block's ``COLUMNS`` to 8, and ``make
eco1-columns8`` runs the bench's ``vectors`` run with it on the patched
RTL, bench and cases of the build of run 113 (``make columns8`` does the
same on release 1.1). The target fails unless the bench printed
``columns 8``, reached the case named by ``COLUMNS8_CASE``
(``range_edges`` for the ECO) and ended with ``BENCH PASS``.

2. Result
=========

The patched copy passed in under a second of simulation::

    columns 8, 1 rows, 32 result beats
    case range_edges
    edge flags set in 28 plain and 28 compensated of 54 plain beats
    columns8: the vectors run passes at 8 columns

Release 1.1 passed ``make columns8`` too, on its own bench and cases,
which have no range edge case. The target failed on each bad input:

===========================================  =================================================
Bad input                                    Result
===========================================  =================================================
Release 1.1 RTL under the patched bench      56 errors, ``columns8: BENCH FAIL``
and cases
A second top that sets 16 columns            ``columns8: the block was not built at 8 columns``
``COLUMNS8_CASE=range_edges`` on release     ``columns8: the case range_edges did not run``
1.1's cases
===========================================  =================================================

The twelve runs of the patched bench were also tried once at 8 columns,
by the same command outside make. Ten passed. The workload run failed
on its search latency, 2,058 cycles against a limit set for 16 columns
(8,278 cycles per macroblock), and the long row stopped at its watchdog,
which is sized for the 16-column run, after 296 of its 486 plain beats.
Neither printed an error about a beat. These two runs stay at 16
columns, and the target runs ``vectors`` alone.

``make eco1-columns8`` joins ``make ci`` and ``make signoff``.

3. Not checked
==============

No layout or sign-off is made at 8 columns; the block is built at 16.
