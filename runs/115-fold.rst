.. ----------------------------------------------------------------------
.. 115-fold.rst
.. Range edge flags folded into the RTL
.. ----------------------------------------------------------------------

================================================
115 Range edge flags folded into the sources
================================================

1. Run
======

Release 1.2 changed a copy of the frozen sources through two patches.
Release 2.0 starts from the RTL of release 1.2, so both patches were
applied to the sources themselves, in order and without fuzz, and the
cases were written again by the folded model::

    patch -p1 --fuzz=0 < eco/eco1_range_edge_rtl.patch
    patch -p1 --fuzz=0 < eco/eco1_range_edge_bench.patch
    python3 model/make_cases.py --out tests/cases

The bench patch also pointed the design file at the copy under
``build/eco1``. Those paths were set back to the sources, and the clock
takes the grade's 0.8 ns.

2. Comparison
=============

The patched copy of release 1.2 was rebuilt from a checkout of commit
99c6823 with ``make eco1-sources BUILD=/tmp/r12/build`` and compared
with the folded sources (commit 60426a8)::

    diff -r rtl /tmp/r12/build/eco1/rtl                          (no output)
    diff -r tb /tmp/r12/build/eco1/tb                            (no output)
    diff -r model /tmp/r12/build/eco1/model                      (no output)
    diff -r -x README.rst tests/cases /tmp/r12/build/eco1/tests/cases   (no output)
    (cd rtl && sha256sum *.v) | sha256sum
    97b77728a380fd57cb8efb2b5ccb51a1ab9cbf2130fa8c9586618a622ee88ad3

The second hash, taken the same way in the patched copy, is equal, and
so is the patched copy of the clean build of run 113. The folded RTL is
therefore that of release 1.2 byte for byte. The cases written by the
folded model equal the locked ones, and ``signoff lock`` passed
(``pass files: 0 of 105 locked files are missing or changed``).

3. Bench
========

The lock, design and bench checks of ``signoff/ime_1250.toml`` passed
on the folded sources at 0.8 ns, in 37 s for the twelve runs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 37 s
    figures: bench_mb_cycles=4182 bench_search_latency_cycles=10 bench_crossing_latency_cycles=3

These are the figures of release 1.2. The port registers of release 2.0
change the search latency later (runs/117-port-registers.rst).
