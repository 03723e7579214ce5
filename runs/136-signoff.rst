.. ----------------------------------------------------------------------
.. 136-signoff.rst
.. Whole sign-off of release 2.2 with reset_crossing in its own file
.. ----------------------------------------------------------------------

================================================
136 Sign-off of release 2.2, one module per file
================================================

1. Run
======

The RTL patch of release 2.2 at commit 853d3de creates
``rtl/reset_crossing.v`` for the module ``reset_crossing``, which the
patch of commit 2c22c2b had appended to ``rtl/reset_sync.v``, and lists
it in ``design.json``. No logic changed.

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
853d3de beside the locked files, with an empty build folder and an empty
``HOME``. It patched the sources, synthesized and laid out release 2.2,
ran every own check and the hand-off, and then the sign-off command on
``signoff/ime_1250.toml``. It took 58 minutes, of which the sign-off
command took 30. Excerpts are in ``runs/excerpts/136-signoff.txt`` and
``runs/excerpts/136-own-checks.txt``, and the equivalence verdict of the
finished netlist in ``tools/excerpts/equivalence.txt``. ``make ci``
passed in 11 minutes from another clean clone of the same commit.

2. Results
==========

The synthesized netlist and the equivalence reference of the RTL are
byte for byte those of run 134, so every layout stage gave the same
result, and the finished DEF has the sha256 ca0e8d6c5edb of runs 133 and
134. The finished netlist is equivalent to the RTL of the new file list
in this run, and the synthesized and placed netlists in the run of
``make ci``.

The sign-off command ended with::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 15 s
    SIGNOFF PASS ime_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its 29 checks gave the items and notes of run 134, in another order,
and its figures line is that of run 134 (setup +10.8 ps at SS, hold
+7.3 ps at FF, 134.76 mW, 79,498 synthesized cells). The record wrote
the same 16 figures to ``runs/signoff.csv``, which is unchanged.

Every own check gave the lines of run 134. The DRC criterion against
release 1.2 fails as it did there (M4.S.5 1,362 to 1,622, M5.S.5 425 to
583, V5.M6.AUX.2 13,811 to 14,742, and the 14 spare DFFHQNx1 flops), so
``make signoff`` exited with status 2, and the row ``drc-cells`` of
``signoff/pending`` stands.
