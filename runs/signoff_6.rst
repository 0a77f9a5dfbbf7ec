=====================================================================
Run signoff_6: main's flow from an empty build folder, steps by hand
=====================================================================

1 Setup
=======

A clean clone of commit ``8f2b1e9`` with an empty build folder ran, with
the make targets that ``make signoff`` runs and at its default thread
counts (``THREADS=8``, ``TOP_THREADS=8``): ``make link-handoff``, then
``make top-handoff`` beside ``make link-eco-handoff``. It was stopped in
the top's post-route stage when its session ended. In the next session a
clean clone of ``21120d1`` took the same build folder. The commits between
the two change the bench, the documents, the pending list and the mutant
scripts, and no RTL, constraint or flow file, and stages are
content-hashed: ``make top-handoff THREADS=8`` found every stage up to the
detailed route up to date and ran the post-route stage from its start,
then the final stage and the views. The partition's sign-off in both
bins, with ``--record`` and then ``--release``, and the top's sign-off
were run by hand with ``signoff run``, with 6 and 7 jobs. Since the clone
was moved and the steps ran by hand, this is a development run, not a
release run of one commit.

2 Partition
===========

Stage times in seconds: synth 33, floorplan 25, gpl 29, place 17, cts 67,
grt 194, route 1,416, eco 71, final 46, views 84; the second bin's rounds
touched nothing in round 1 and 4 instances in round 2, and its views took
73 s. Sign-off (``signoff run signoff/gyre_link.toml -j 6 --record``, the
same for ``gyre_link_eco``)::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=63.108 period_ns=0.98 setup_slack_ns=0.02871 hold_slack_ns=0.012128 timed_endpoints=9482 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.649 period_ns=0.9412 setup_slack_ns=0.007493 hold_slack_ns=0.012276 ... eco_touched_pct=0.057294

The ``--record`` runs wrote the same figures that ``runs/signoff.csv``
held, so the file did not change. With the release bars
(``--release --out build/signoff_release/NAME``)::

    SIGNOFF PASS gyre_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gyre_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Top
=====

Stage times in seconds: synth 95, floorplan 167, gpl 285, place 77, cts
1,328, grt 1,427, route 7,479, eco 16,176, final 220, views 393 (run signoff_5's
top at the same thread count: cts 643, grt 825, route 3,192). The tree stage, global route and detailed route::

    cts: core registers 428.0 ps, axi_clk registers 868.0 ps, gate branch 266.9 ps
    cts: axi_clk registers now 404.5 ps, core registers 428.0 ps
    cts: u_link0/clk reached at 267.8 ps
    grt at 980.4 ps (SS): setup WNS -99.6 ps TNS -825.3 ps, hold WNS 23.3 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 123.3 ps TNS 0.0 ps, hold WNS -60.5 ps TNS -60.5 ps
    (route: violations 28,845, 7,622, 6,854, 468, 33, 2, 2, 0)

The post-route stage ran its three passes with the figures of run
signoff_5, and this time ended without a failure::

    eco: 6_2_route.odb at SS alone, setup -49.3 ps, hold 5.6 ps, 43 electrical violations
    eco: 6_2_route.odb at FF alone, setup 150.1 ps, hold -11.7 ps, 9 electrical violations
    eco: 259 instances new, resized, swapped or moved (154 flavour swaps keep their wires); 351 nets rerouted, 10 of them promoted
    eco: 6_3_eco_pass1.odb at SS alone, setup -1.9 ps, hold 28.3 ps, 6 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 151.1 ps, hold 2.8 ps, 4 electrical violations
    eco: 39 instances new, resized, swapped or moved (32 flavour swaps keep their wires); 18 nets rerouted, 0 of them promoted
    eco: 6_3_eco_pass2.odb at SS alone, setup 9.1 ps, hold 27.5 ps, 4 electrical violations
    eco: 6_3_eco_pass2.odb at FF alone, setup 150.2 ps, hold 2.7 ps, 4 electrical violations
    eco: 1 instances new, resized, swapped or moved (0 flavour swaps keep their wires); 3 nets rerouted, 0 of them promoted
    eco: 6_3_eco_pass3.odb at SS alone, setup 9.0 ps, hold 27.2 ps, 0 electrical violations
    eco: 6_3_eco_pass3.odb at FF alone, setup 150.6 ps, hold 2.9 ps, 0 electrical violations
    eco: nothing left to repair, 6_3_eco_pass3.odb passes as it is

In every pass the SE pin of ``f2_window_low[7]`` in port 2's flowset had
no access point after its net was routed again, and the stage routed that
net again in the pass's new session, as it is written to.

The worst path at SS after pass 1 ends at the enable of a split clock
gate of port 0's queue, ``_77916__split_1/ENA`` (ICGx5), from
``front_vl_select[0]``: 17 cells, launched at a clock arrival of 500.9 ps
and captured by the gate at 399.7 ps, with 52.9 ps of the gate's setup
time. The gate sits near the root of the tree, so the path has about 100
ps less than one between registers. The issue's second-bin miss is on the
same gate.

.. image:: pictures/signoff_6_top.png
   :alt: Top level of run signoff_6, final database

The picture is the top's final database (``make top-image``).

4 Top's second bin
==================

The rounds of ``eco/gyre_ltx`` started on this base with
``make top-eco-rounds THREADS=8``. Round 1's judges of the frozen base at
941.2 ps::

    # round1 before at 941.2 ps (SS): setup WNS -30.2 ps TNS -4895.5 ps, hold WNS 27.2 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 147.3 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps, 0 slew, 0 capacitance

Round 1 swapped 665 cells to faster flavours, kept every wire and routed
nothing (954 s), and its judges after the swaps::

    # round1 after at 941.2 ps (SS): setup WNS -29.7 ps TNS -458.1 ps, hold WNS 27.2 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 after at 941.2 ps (FF): setup WNS 147.3 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps, 0 slew, 0 capacitance

On run mend_2's base the same round took the worst path from -30.2 to
-8.1 ps. Here the TNS fell from -4,895.5 to -458.1 ps but the worst path
did not move: the endpoints under -10 ps at SS are both of port 0's queue
clock gates (``_77916_`` and its split, -29.4 and -29.7 ps; ``_77906_``
and its splits, -14.4 to -20.1 ps), ``refused_q`` of ports 0 and 2 (-25.2,
-16.0 ps), the allocator's ``credit_q[119]``, ``[92]``, ``[117]`` and
``[93]``, its ``priority_q[5..7]``, ``blocked_valid_q[1]`` and
``last_grant_vl[13]``, port 2's ``entry_link[2..3]``, port 3's
``entry_valid[1]`` and the pick's ``best_all_q[0]`` (judge after round 1,
SS). Every one of the first four starts at port 0's
``front_vl_select[0]``, and every one passes one stage that takes 155.0
ps: the net ``net12977``, driven by ``place12978`` (BUFx16f SLVT, 27
loads, 46.1 fF of wire, 214 um of it, 102 um on M5), reaches
``place12977`` (BUFx12f, 44 um west of the driver, where ten more of its
loads lie) with a slew of 305 ps at SS, against 18 ps at the driver. The
cells on the rest of these paths are SLVT already, so a flavour swap has
nothing left to give, and round 2's sizes do not shorten the wire. The
post-route stage gives far loads a buffer of their own only on a net over
the slew limit (320 ps) whose driver has no stronger size; this net reads
305 ps at its far load. A round that moves such far loads to a buffer at
their centre, with a slew bound below the limit, is what this reading
points to; it has not been written or run. Read in an OpenROAD session of this run's round 1
database with its extraction (``report_checks -through place12977/A``,
``report_net net12977`` and the load pins' slews). In the same session
at 941.2 ps under sign-off's functional constraints, 49 endpoints miss
setup at SS (WNS -29.7 ps); of the wire delays over 15 ps on their worst
paths, 47 of the 49 paths hold the one from ``place12978/Y`` to
``place12977/A`` (99.9 ps of wire, slew 300 ps there), and the other
two one of 19.7 ps from ``_46602_/Y`` (OR3x4, 20 loads, worst -7.7 ps).

At 21:25 the rounds were stopped (their make's process group, by its id)
as round 2 began, so that no round's detailed route ran beside the top's
sign-off. Rounds 2 to 5, the second bin's database, its sign-off, own
scripts and flat timing have not run on this base.

The top's sign-off (``signoff run signoff/gyre_ltx.toml -j 7 --record``)
had not ended when this record was written: by then lock, size, design,
structure, crossings, equiv, coverage, bench (15 of 15), placement,
gatesim, lvs, rtl, grid, parasitics, electrical, slack (42 of 42) and
corners had passed, mutants was open on its ``tool:`` row, and DRC was
still running. Its verdict and figures are not recorded, and
``runs/signoff.csv`` keeps run mend_2's rows for the top's first bin.

5 Clock arrival
===============

The targets script, run by hand on this run's final databases of both
levels (``CHECK_TARGETS='clocks_hierarchy*' CHECKS_DIR=build/checks_clk
THREADS=2 bash scripts/check_targets.sh 7_final``)::

    PASS clocks_hierarchy_SS    mean insertion (ps) top_flops 492, top_srams 479, u_link0_flops 485, u_link0_srams 514, u_link1_flops 490, u_link1_srams 518, u_link2_flops 488, u_link2_srams 517, u_link3_flops 485, u_link3_srams 513; every sink within 124 ps; group means within 49.0 ps of the top's flops
    PASS clocks_hierarchy_FF    mean insertion (ps) top_flops 296, top_srams 291, u_link0_flops 292, u_link0_srams 309, u_link1_flops 296, u_link1_srams 312, u_link2_flops 295, u_link2_srams 312, u_link3_flops 292, u_link3_srams 309; every sink within 96 ps; group means within 49.0 ps of the top's flops
    TARGETS PASS (7_final databases)

These are the figures that run signoff_5 read on its last pass database.
The other own targets, the scan flush, the four-state check and flat
timing have not run on this layout, and the second bin has none.
