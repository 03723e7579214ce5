.. ----------------------------------------------------------------------
.. 063-drc-draws.rst
.. Two further draws of the sampled DRC windows
.. ----------------------------------------------------------------------

======================================
063 DRC window draws
======================================

1. Run
======

The rule deck of the sign-off judges 92 of the die's 459 windows of
10 um in each run. Two further draws of those windows were judged on the
final layout of commit 3ab9f81 (the GDS of run 061), each in a run of
its own::

    signoff run signoff/ime.toml --only drc --seed 2 --out build/so_drc_seed2 -j 5
    signoff run signoff/ime.toml --only drc --seed 3 --out build/so_drc_seed3 -j 5

2. Results
==========

Every draw passed with no judged marker. The markers of the rules that
stock blocks break too are counted, not judged, and are given below
with the draw of run 061.

=======  =======  ===============  ==============  ===========  =======
Draw     Windows  Judged markers   Stock markers   Stock rules  Time
=======  =======  ===============  ==============  ===========  =======
Run 061  92       0                177,012         16           n/a
Seed 2   92       0                172,362         17           38 min
Seed 3   92       0                173,563         14           39 min
=======  =======  ===============  ==============  ===========  =======

Both further draws also found every wire, via and pin of the database
in the GDS and the same cells in the same places.

3. Not checked
==============

Which windows each draw took was not read out, so the share of the die
that the three draws cover together is not known. It is at most 276 of
the 459 windows. The two draws ran beside the release run and a CI run
on the same machine, so their times are long.
