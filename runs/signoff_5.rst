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
routing violations (``753399e``). Stages are content-hashed, so the run
can go on in a later session from the stage it had reached, if its folder
is still there; this record holds what had run when it was written.

At 00:50 the make was stopped (its process group, by its id) in the top's
post-route stage (section 3), the clone was moved to commit ``d28b671``,
whose ``flow/scripts/eco.tcl`` routes again in a new session after a pin
without access point, and the same command started again in the same
folder. The partition's post-route stage ran again on the changed script
and wrote the same database (sha256), so its final database and views, and
the top's stages up to detailed route, were up to date; the partition's
sign-off in both bins began again from its start, and the top's
post-route stage from its start. Since the clone was moved, this run is
not a release run of one commit from an empty build folder.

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

Stage times in seconds: synth 64, floorplan 126, gpl 154, place 44, cts
643, grt 825, route 3,192. The tree stage, global route and detailed route
report the figures of run mend_4::

    cts: core registers 496.2 ps, axi_clk registers 474.4 ps
    cts: u_link0/clk reached at 222.6 ps
    cts: u_link1/clk reached at 222.3 ps
    cts: u_link2/clk reached at 222.1 ps
    cts: u_link3/clk reached at 221.8 ps
    grt at 980.4 ps (SS): setup WNS -99.6 ps TNS -825.3 ps, hold WNS 23.3 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 123.3 ps TNS 0.0 ps, hold WNS -60.5 ps TNS -60.5 ps
    (route: violations 28,845, 7,622, 6,854, 468, 33, 2, 2, 0)

The tree's hold repair inserted 11,269 hold buffers. The post-route
stage's first pass, at ``753399e``, made the edits of run mend_4 (259
instances, 350 nets rerouted, 10 promoted to M6 and M7), and its detailed
route stopped as there::

    Completing 90% with 3383 violations.
    [ERROR DRT-1231] Pin u_datapath.g_port\[2\].u_flowset.f2_window_low\[7\]$_DFFE_PP_/SE does not have access point

The stage destroyed that net's wire and called ``detailed_route`` again in
the same session. That route began its first iteration at the stopped
one's count and rose from it::

    Completing 10% with 3383 violations.
    Completing 20% with 9637 violations.

so the router had kept the stopped route's state. That route was stopped
with the make, and ``d28b671`` runs the route again in a new session
instead (section 1).

After the move the stage ran again from its start, at ``d28b671``. Its
judges, one corner in a session, and its three passes::

    eco: 6_2_route.odb at SS alone, setup -49.3 ps, hold 5.6 ps, 43 electrical violations
    eco: 6_2_route.odb at FF alone, setup 150.1 ps, hold -11.7 ps, 9 electrical violations
    eco: 259 instances new, resized, swapped or moved (154 flavour swaps keep their wires); 350 nets rerouted, 10 of them promoted
    eco: pass 1 routes again in a new session, 1 pins without access point rerouted
    eco: detailed route left 0 routing violations
    eco: 6_3_eco_pass1.odb at SS alone, setup -1.9 ps, hold 28.3 ps, 6 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 151.1 ps, hold 2.8 ps, 4 electrical violations
    eco: 39 instances new, resized, swapped or moved (32 flavour swaps keep their wires); 17 nets rerouted, 0 of them promoted
    eco: pass 2 routes again in a new session, 1 pins without access point rerouted
    eco: detailed route left 0 routing violations
    eco: 6_3_eco_pass2.odb at SS alone, setup 9.1 ps, hold 27.5 ps, 4 electrical violations
    eco: 6_3_eco_pass2.odb at FF alone, setup 150.2 ps, hold 2.7 ps, 4 electrical violations
    eco: 1 instances new, resized, swapped or moved (0 flavour swaps keep their wires); 2 nets rerouted, 0 of them promoted
    eco: detailed route left 0 routing violations
    eco: 6_3_eco_pass3.odb at SS alone, setup 9.0 ps, hold 27.2 ps, 0 electrical violations
    eco: 6_3_eco_pass3.odb at FF alone, setup 150.6 ps, hold 2.9 ps, 0 electrical violations
    eco: nothing left to repair, 6_3_eco_pass3.odb passes as it is

The first pass's new session routed in nine iterations (markers 4,370,
626, 388, 79, 16, 6, 2, 2, 0), the second pass's in six (279, 33, 36, 2,
2, 0). The pin of ``f2_window_low[7]`` stopped the router
again in pass 2, after its net had been routed again in pass 1; pass 3,
with two nets, routed without a stop. The four slew misses of pass 2 (350
ps against 320 ps, on four loads of one net) were mended by pass 3's one
resized driver.

The stage nevertheless failed::

    [ERROR DRT-1231] Pin u_datapath.g_port\[2\].u_flowset.f2_window_low\[7\]$_DFFE_PP_/SE does not have access point
    [eco] FAILED: errors or unmatched constraints in build/gyre_ltx/logs/eco.log

The router's error lines of the two stopped routes, which the passes had
handled, were in the stage's log, and ``run_stage.sh`` fails a stage on
any such line and removes its database. The top's sign-off then started
on a missing database, and the make was stopped at 03:28 (its process
group, by its id). Commit ``44ddb2e`` sends each route's output to its own
log alone and keeps the pins without access point for every later pass;
the stage has not run with it.

4 Clock arrival, read outside the flow
======================================

The project's targets script was run by hand on the last pass's database,
standing in for the top's final database in a scratch folder, with the
partition's final database of this run (``CHECK_TARGETS='clocks_hierarchy*'
CHECK_BUILD=scratch bash scripts/check_targets.sh 7_final``, its check
sessions extracting each level)::

    PASS clocks_hierarchy_SS    mean insertion (ps) top_flops 492, top_srams 479, u_link0_flops 485, u_link0_srams 514, u_link1_flops 490, u_link1_srams 518, u_link2_flops 488, u_link2_srams 517, u_link3_flops 485, u_link3_srams 513; every sink within 124 ps; group means within 49.0 ps of the top's flops
    PASS clocks_hierarchy_FF    mean insertion (ps) top_flops 296, top_srams 291, u_link0_flops 292, u_link0_srams 309, u_link1_flops 296, u_link1_srams 312, u_link2_flops 295, u_link2_srams 312, u_link3_flops 292, u_link3_srams 309; every sink within 96 ps; group means within 49.0 ps of the top's flops

The partitions' flops come 2 to 7 ps before the top's flops at SS and
their SRAMs 21 to 26 ps after (runs mend_2 and mend_3: 80 to 126 ps
after). This is a reading of a database that the flow did not hand on: the
final stage, the views, sign-off, the second bin, the other own scripts
and flat timing have not run on this layout.

The picture is the top's last pass database (``make -f flow/level.mk
DESIGN=gyre_ltx image IMAGE_SOURCE=6_3_eco_pass3.odb``), not a final
database.

.. image:: pictures/signoff_5_top.png
   :alt: Top level of run signoff_5 after the post-route stage's third pass

5 State at the end of the session
=================================

Done in this folder: the partition's flow and sign-off in both bins
(``SIGNOFF PASS``), the top's flow to its detailed route, and the three
passes of the top's post-route stage, whose result the stage removed.
Not done: the top's post-route stage at ``44ddb2e``, its final database and
views, the top's sign-off, the second bin of the top, the own scripts and
flat timing of both bins, and the ``--release`` runs. A release run of one
commit from an empty build folder is still to be made.
