.. ----------------------------------------------------------------------
.. 121-release.rst
.. Release run of release 2.0
.. ----------------------------------------------------------------------

======================================
121 Release run of release 2.0
======================================

1. Run
======

``signoff run signoff/ime_1250.toml --release`` ran in a clean clone of
commit b37e56f, which adds the record of run 120 to
``runs/signoff.csv``, with ``build/`` linked to the build of run 120
(layout of commit 1d1deec, DEF sha256 5ba4fa3b4855). The commits
between the two change documents, run records and ``signoff/pending``
only. The clone stood beside the locked files, so the lock check ran.

2. Result
=========

The run gave SIGNOFF PASS with 29 checks in 24 minutes, the record
among them (``runs/excerpts/121-release.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record repeated run 120. The two own checks that
miss (``signoff/pending``) are outside the sign-off command and were not
run here.
