===================================================================
Run signoff_5: make signoff from a clean clone, main's RTL and flow
===================================================================

1 Setup
=======

``make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=8`` started at 22:23
on a clean clone of commit ``753399e`` with an empty build folder (the
build cache of runs mend_1 to mend_4 was gone). It is the first such run
of main's RTL (commit ``a3618d0``) and of the flow with the top's new tree
stage and trunk routing (``3c81c9a``) and the post-route stage's count of
routing violations (``753399e``). The clone was not moved. Stages are
content-hashed, so the run can go on in a later session from the stage it
had reached, if its folder is still there; this record holds what had run
when it was written.

2 Partition
===========

Stage times in seconds: synth 28, floorplan 19, gpl 21, place 13, cts 50,
grt 128, route 749, eco 48, final 33, views 44. Then::

    SIGNOFF PASS gyre_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=63.108 period_ns=0.98 setup_slack_ns=0.02871 hold_slack_ns=0.012128 timed_endpoints=9482 exceptions=4 excepted_endpoints=0
    [round1] done in 83 s
    [round2] done in 581 s
    SIGNOFF PASS gyre_link_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.649 period_ns=0.9412 setup_slack_ns=0.007493 hold_slack_ns=0.012276 ... eco_touched_pct=0.057294

Setup, hold and power equal run mend_2's (first bin) and run mend_3's
(second bin), and the bench gives 1,088.2 Gb/s in both measuring windows
and 1,073.3 Gb/s with partners of 16 to 48 slots, as there. The lock check
had nothing to judge: the clone lies where the locked originals of the
limits files are not found beside it, so the tool compared nothing. Run
from the project's own checkout at ``0e9f2ab``, whose limits files are
those of ``753399e``, ``signoff run signoff/NAME.toml --only lock`` passed
for both levels (2 of 2 items each).

3 Top
=====

Not yet written.
