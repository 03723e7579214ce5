.. ----------------------------------------------------------------------
.. 108-own-supply-deck.rst
.. M8 and M9 rules as sign-off's own deck
.. ----------------------------------------------------------------------

==============================================
108 M8 and M9 rules as sign-off's own deck
==============================================

1. Run
======

The kit's DRC deck runs in sign-off on 92 of the die's 459 windows, and
M8.S.8 is among the rules that it counts and does not judge, because
stock blocks break it too. ``scripts/supply_rules.drc`` checks the M8
and M9 rules over the whole die, and until now only ``make
check-supply`` ran it (run 071). It is now listed under ``[decks] own``
in ``signoff/ime.toml``, so the drc check of sign-off runs it and gives
an item for each rule with markers (``own/supply_rules/RULE``).

Two changes were needed. The script no longer raises an error when it
finds markers, since sign-off takes a script that exits with an error as
one that could not run, and sign-off reads the markers from the report.
``make check-supply`` now fails unless the script's log reads ``markers
0``. The target also passes the report's full path, because KLayout
resolves a relative report path from the folder of the input GDS. In
run 106 it therefore wrote no report (``Unable to open file:
.../final//build/final/supply_rules.lyrdb``), and the target passed on
the log alone.

Both release layouts were then judged by the drc check alone, one after
the other, with 4 threads, at commit 30c0767::

    signoff run signoff/ime.toml --only drc -D final=/var/cache/ime/rel-build/final \
        --out /var/cache/ime/rev15-so10 -j 4
    signoff run signoff/ime.toml --only drc -D final=/var/cache/ime/r12-clean/final \
        --out /var/cache/ime/rev15-so11 -j 4

2. Result
=========

The own deck failed on release 1.0 with the 2,064 M8.S.8 markers that
run 071 found over the whole die, and passed on release 1.1. The verdict
lines stand in runs/excerpts/108-drc.txt::

    FAIL  drc          4 of 5 items passed, 2321 s
            fail own/supply_rules/M8.S.8: 2064 of 'space 1 um beside an edge of 1 um or more' at (130.84, 113.00) in ime, (130.84, 112.45) in ime, (130.84, 112.19) in ime and 2061 more
    SIGNOFF FAIL ime (not signed off): 0 passed; failed: drc; not run: ...

    PASS  drc          4 of 4 items passed, 2386 s
    SIGNOFF PARTIAL ime (not signed off): 1 passed; not run: ...

The first two lines are those of release 1.0, the last two those of
release 1.1. In both runs the item ``own/supply_rules`` passed with 30
rules run, and the kit's deck drew the same 92 windows and gave the same
markers as runs 064 and 106 on the same layouts.

The results of both runs are listed below beside those of the whole-die
check alone.

=================================  ===============  ===============
Result                             Release 1.0      Release 1.1
=================================  ===============  ===============
``make check-supply``, markers     2,064 (run 071)  0 (run 106)
Own deck, rules run                30               30
Own deck, M8.S.8 markers           2,064            0
Kit's deck, M8.S.8 on its windows  721, not judged  0
drc check                          FAIL             PASS
Time of the own deck               3 min 48 s       2 min 46 s
Time of the drc check              38 min 41 s      39 min 46 s
=================================  ===============  ===============

Sign-off runs the own deck on the whole die. The command line in
``drc/own0.log.cmd`` gives the finished GDS as its input
(``input=/var/cache/ime/rel-build/final/ime.gds``), and the markers of
release 1.0 lie from 2.16 to 259.52 um in x and from 2.14 to 163.55 um
in y, across a die of 261.68 x 165.78 um. The deck ran on one thread in
3 min 48 s, before the kit's deck. ``make signoff`` therefore no longer
calls ``make check-supply`` (commit ae1d193), which stays for a check
of the layout alone.

3. Bad input and make target
============================

``make check-supply`` was run on both layouts at commit 30c0767, on the
release 1.1 build and on a folder that links the release 1.0 GDS
(``FINAL_DIR=``). The copied build's synthesis digest differs from the
checkout's, because ``tools/tools.mk`` changed after commit 1441981, so
both runs were given ``-o`` with the GDS to keep make from rebuilding
the layout. Release 1.0 failed and release 1.1 passed, and both wrote
their report::

    markers 2064
    make: *** [Makefile:159: check-supply] Error 1

    markers 0

They took 3 min 44 s and 2 min 55 s.

4. Not checked
==============

No whole sign-off ran with the own deck, and the release bars were not
applied. ``signoff/ime_eco1.toml`` does not list the deck yet.
