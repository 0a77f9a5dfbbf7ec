==========================================================================
Run signoff_7: main's flow again from an empty build folder, to detailed route
==========================================================================

1 Setup
=======

The build folder of run signoff_6 was gone at the start of this session,
so nothing of that run's databases was at hand. A clean clone of commit
``f334eea`` with an empty build folder ran, at the default thread counts
of ``make signoff`` (``THREADS=8``) and in its order, with the make
targets that it runs: ``make link-handoff``, then ``make top-route``
beside ``signoff run signoff/gyre_link.toml -j 6 --record``,
``make link-eco-handoff`` and ``signoff run signoff/gyre_link_eco.toml -j
6 --record``. The commits between ``21120d1`` (where run signoff_6's
clone stood) and ``f334eea`` change only the README and ``runs/``, so the
flow is run signoff_6's. The top was taken to its detailed route only:
its post-route stage took 16,176 s in run signoff_6, and could not end in
this session. Since the steps ran by hand and the top stopped early, this
is a development run.

2 Partition
===========

Stage times in seconds: synth 43, floorplan 31, gpl 38, place 21, cts 72,
grt 214, route 1,513, eco 82, final 68, views 93; second bin round 1 181,
round 2 1,760, views 99 (the first of them with the top's synthesis and
the later ones beside the top's stages and a trial of section 4 on the
partition). The judges of the second bin's rounds::

    # round1 before at 941.2 ps (SS): setup WNS 7.2 ps TNS 0.0 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round2 after at 941.2 ps (SS): setup WNS 7.5 ps TNS 0.0 ps, hold WNS 35.7 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round2 after at 941.2 ps (FF): setup WNS 157.6 ps TNS 0.0 ps, hold WNS 14.6 ps TNS 0.0 ps, 0 slew, 0 capacitance

Sign-off with ``--record``::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=63.108 period_ns=0.98 setup_slack_ns=0.02871 hold_slack_ns=0.012128 timed_endpoints=9482 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.649 period_ns=0.9412 setup_slack_ns=0.007493 hold_slack_ns=0.012276 ... eco_touched_pct=0.057294

Both wrote the figures that ``runs/signoff.csv`` holds, so the file did
not change. The ``--release`` runs were not repeated.

3 Top to detailed route
=======================

Stage times in seconds: synth 125, floorplan 186, gpl 293, place 84, cts
1,776, grt 1,976, route 7,798 (the tree stage and global route beside the
partition's sign-off and second bin). Every figure that the stages print
is run signoff_6's::

    cts: core registers 428.0 ps, axi_clk registers 868.0 ps, gate branch 266.9 ps
    cts: axi_clk registers now 404.5 ps, core registers 428.0 ps
    cts: u_link0/clk reached at 267.8 ps
    grt at 980.4 ps (SS): setup WNS -99.6 ps TNS -825.3 ps, hold WNS 23.3 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 123.3 ps TNS 0.0 ps, hold WNS -60.5 ps TNS -60.5 ps
    (route: violations 28,845, 7,622, 6,854, 468, 33, 2, 2, 0)

so the routed database is run signoff_6's, as a detailed route at the
same thread count repeats.

.. image:: pictures/signoff_7_top_route.png
   :alt: Top level of run signoff_7, routed database before the post-route stage

The picture is the top's routed database
(``make top-image IMAGE_SOURCE=6_2_route.odb``).

4 Round 1b, tried on the routed database
========================================

Round 1b (``eco/gyre_ltx/round1b.tcl``) is new with this run: on each net
of a path under 10 ps of setup slack at SS whose wire takes 25 ps or more
from its driver to the path's pin, the loads with 40 ps of slack or more
move behind a new buffer beside the driver, and a two-pin net of 40 um or
more, under half of it on M6 and M7, is routed again on M6 and M7.

Its edits were first tried on a scratch copy of the partition's final
database at 880 ps, with the partition's own rounds left out of that copy.
With the committed bounds they found no net (68 endpoints under 10 ps, no
wire of 25 ps); with 6 ps in place of 25 in the scratch copy they moved
loads of five nets behind five buffers. Two faults were found there and
mended before the top's trial: the first form paired each cell's output
with its own input, since the timer lists a path's pins from its end, and
it crashed in ``Path::minMax`` when a pin's arrival was read while the
path ends were still held, since that read may free them. That trial's
route was stopped, to leave the cores to the top.

The top has no final database in this run. The round's steps
(``eco/scripts/round.tcl`` with ``ECO_STEP`` edit, route and judge, as
``eco/scripts/round.sh`` runs them) ran by hand at 941.2 ps on a scratch
copy of this run's routed database (``6_2_route.odb``, taken as the frozen
database, with its own extraction), without round 1 before them. That
database has not had the post-route stage's 259 changes and misses
setup at 941.2 ps far more widely than the second bin's base, so the
trial shows what the round picks and what its edits give to nets of the
kind of ``net12977``, not what it gives on the base. Judges of the copy::

    # round1b before at 941.2 ps (SS): setup WNS -88.5 ps TNS -26709.0 ps, hold WNS 5.7 ps TNS 0.0 ps, 43 slew, 0 capacitance
    # round1b before at 941.2 ps (FF): setup WNS 146.7 ps TNS 0.0 ps, hold WNS -11.6 ps TNS -11.6 ps, 9 slew, 0 capacitance

A first top edit showed a third fault: the loads of each net were sorted
after the edits of the nets before it, which the session times with the
new nets unwired (EST-0027). In the chain of repeaters from port 3's
ingress read pointer to the crossbar's selects (``net14403``,
``net14402``, ``net14401``) the later nets' loads then read slack they do
not have, and ``net14401`` was left as it was with all 58 loads "with
slack" while its path read -27.8 ps. The round now sorts every net's loads
before any edit. Its edit step then read::

    round1b: 791 endpoints under 10.0 ps at SS
    round1b: net12977 (BUFx12f_ASAP7_75t_SL, 27 loads, wire up to 91.3 ps, path -66.6 ps): 11 loads with 40.0 ps of slack or more to split_load_buffer_7 (BUFx12f_ASAP7_75t_SL), 16 stay
    round1b: net14401 (BUFx6f_ASAP7_75t_L, 58 loads, wire up to 34.2 ps, path -27.8 ps): 57 loads with 40.0 ps of slack or more to split_load_buffer_22 (BUFx6f_ASAP7_75t_L), 1 stay
    round1b: 62 nets with 25.0 ps of wire or more on paths under 10.0 ps, 35 buffers, 17 nets to M6 and M7
    round1b: 35 instances touched, 87 nets rerouted

Of the 62 nets, 35 got a buffer, 17 two-pin nets (most of them the
crossbar's ``selected`` nets, 90 to 150 um) were promoted, and 10 were
left as they were: ``net10499``, whose two loads both lack the slack,
and nine two-pin nets that the promotion's bounds leave out (a load or
driver that is not a standard cell, under 40 um, or half of it on M6 and
M7 already).

The route step's first attempt stopped, as every post-route pass of runs
signoff_5 and signoff_6 did, on the SE pin of ``f2_window_low[7]`` in
port 2's flowset (DRT-1231, no access point); with that pin in
``route_pins.txt``, as ``eco/scripts/round.sh`` does, the second attempt
left 2,821 violations after its first iteration (37 minutes beside a CI
run) and was stopped by hand in its second iteration, to leave the
cores to a CI run before the session's end. So the round's edits were not routed or judged on the top, and
what they give to setup there is not known.

5 What did not run
==================

The top's post-route stage, final database and views, its sign-off, its
second bin, the own scripts and flat timing did not run in this run, and
neither did the partition's ``--release`` runs. The build folder holds
both levels of the partition and the top up to ``6_2_route.odb``.
