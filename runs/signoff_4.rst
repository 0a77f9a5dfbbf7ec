=========================================================
Run signoff_4: the release run, make signoff from empty
=========================================================

1 Setup
=======

``make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=8`` started at 10:30
on a clean clone of commit ``b02c9d6`` with an empty build folder. The
build cache of run signoff_3 was gone, so that run did not go on, and this
run began from nothing. At 10:52 the make was stopped (its shell and make,
by their ids), the clone was moved to commit ``e18cf28`` and the same
command started again in the same folder. ``e18cf28`` changes only
``scripts/signoff.sh`` (the top's ECO rounds beside the top's sign-off) and
the README, neither of them an input of a stage. By then the partition's
flow had ended and its first sign-off was running, and the top's synthesis
and floorplan had ended; those stages were up to date when the run started
again, the partition's sign-off began again from its start, and every
later stage ran once, at ``e18cf28``.

Every stage ran at 8 threads and each sign-off with 8 jobs, as in runs
signoff_2 and signoff_3. This machine took about 0.45 of signoff_2's stage
times.

2 Partition
===========

Stage times in seconds: synth 24, floorplan 19, gpl 20, place 10, cts 46,
grt 105, route 791, eco 46, final 33, views 45. Then::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=62.738 period_ns=0.98 setup_slack_ns=0.06615 hold_slack_ns=0.005561 timed_endpoints=9482 exceptions=4 excepted_endpoints=0
    [round1] done in 105 s
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.264 period_ns=0.9412 setup_slack_ns=0.029894 hold_slack_ns=0.005561 ... eco_touched_pct=0

Every figure equals those of runs signoff_2 and signoff_3, and ``--record``
wrote the rows that ``runs/signoff.csv`` already held.

The partition's detailed route ran a second time from the same global-route
database in a scratch folder at 6 threads (``make -f flow/level.mk
DESIGN=gyre_link BUILD_DIR=... THREADS=6 run
SCRIPT=flow/scripts/detail_route.tcl``). The violations per iteration
(3,210, 435, 293, 10, 2, 2, 0) and the DEF written from the routed database
(md5 ``be76a330...``) are those of the 8-thread route. Only the detailed
route was compared at two thread counts.

3 Top: flow and sign-off of the first bin
=========================================

Stage times in seconds: synth 57, floorplan 115, gpl 152, place 40,
cts 714, grt 747, route 3,110, eco 4,216, final 156, views 248. Each stage
reports the figures of run signoff_2::

    cts: gate clock pins 451.7 ps mean (427.9 to 485.2), gated registers 491.9 ps mean (461.5 to 528.8), ungated 487.8 ps mean (473.3 to 530.6)
    grt at 980.4 ps (SS): setup WNS -82.1 ps TNS -122.9 ps, hold WNS 20.8 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 121.6 ps TNS 0.0 ps, hold WNS -62.0 ps TNS -62.0 ps
    (route: violations 24,054, 5,611, 4,907, 424, 56, 5, 5, 0)
    eco: 6_2_route.odb at SS alone, setup -25.1 ps, hold 29.6 ps, 52 electrical violations
    eco: 6_2_route.odb at FF alone, setup 185.3 ps, hold -6.4 ps, 53 electrical violations
    eco: 220 instances new, resized, swapped or moved (93 flavour swaps keep their wires); 321 nets rerouted
    eco: 6_3_eco_pass1.odb at SS alone, setup 7.6 ps, hold 29.6 ps, 0 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 186.4 ps, hold 2.1 ps, 25 electrical violations
    eco: net14581, driven by BUFx24_ASAP7_75t_L, gives 65 far loads to far_load_buffer_0
    eco: 6_3_eco_pass2.odb at SS alone, setup 7.3 ps, hold 28.8 ps, 0 electrical violations
    eco: 6_3_eco_pass2.odb at FF alone, setup 186.0 ps, hold 1.8 ps, 0 electrical violations
    eco: nothing left to repair, 6_3_eco_pass2.odb passes as it is

(Run signoff_2's record gives 169.6 ps for the routed database's setup at
FF: it was read at ``68af4b5``, before ``5866f46`` set the paths into the
partitions' scan inputs false for setup in the post-route stage; every
other line is the same.) The layout picture of the final database
(``make top-image``) is the same file byte for byte as run signoff_2's,
``runs/pictures/signoff_2_top.png``.

.. image:: pictures/signoff_2_top.png
   :alt: Top level's final database of runs signoff_2 and signoff_4

The top's sign-off (``signoff run signoff/gyre_ltx.toml -j 8 --record``,
about 40 minutes)::

    PASS  slack        42 of 42 items passed, 785 s
    PASS  clocks       16 of 16 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2208 s
    figures: ... synth_cells=43403 die_area_um2=96097 core_area_um2=94575 cell_area_um2=8201.2 wire_length_um=6.5749e+05 power_mw=304.92 period_ns=0.9804 setup_slack_ns=0.00731 hold_slack_ns=0.007007 timed_endpoints=41468 exceptions=13 excepted_endpoints=32 max_delays_ns=12.941
    SIGNOFF PASS gyre_ltx: 30 passed; not applicable: frozen, antenna, rebuilt, record

Setup +7.3 ps at SS (``u_link3/cr_free_vl[1]`` into
``u_alloc.occupancy_q[154]``), hold +7.0 ps at FF, port skew 35.3 ps,
clock slew 47.1 ps at TT, static drop 0.82%: run signoff_2's figures.

4 The top's ECO rounds and a stop for memory
============================================

Since ``e18cf28`` the script started the top's ECO rounds
(``make top-eco-handoff``) beside the top's sign-off. Round 1 passed
(460 s). Round 2's detailed route reached 25.5 GB while the sign-off
command held 9 GB and its routing check ran OpenROAD tiles of 2 to 3 GB
each, and the kernel ended the router for memory (``Out of memory: Killed
process ... (openroad.bin) ... anon-rss:27195244kB``); the round failed
(``routing failed in attempt 1``). The sign-off went on and passed
(section 3).

The make was then stopped (its shell and make, by their ids; the sign-off
command, their child, ran on to its end), and the rest of the script's
steps ran by hand in the same folder, as the script runs them, with no
top sign-off beside a round's route:

* ``make top-eco-handoff THREADS=8``: round 1 up to date, rounds 2 to 5,
  the ECO database and its views;
* ``make own-checks`` beside round 2;
* ``THREADS=8 bash scripts/flat_timing.sh`` once round 2 had ended;
* ``signoff run signoff/gyre_ltx_eco.toml -j 8 --record``, then
  ``make own-checks CHECK_SUFFIX=_eco OWN_CHECKS="scan-sim targets"`` and
  the second bin's flat timing, as in the script.

Commit ``8e721f5`` puts the script's order back (ECO rounds after the top's
sign-off), with the reason in a comment.

The rounds on this run's base (``make top-eco-handoff THREADS=8``, round 1
from the first start; rounds 2 to 5, the ECO database and its views in
2,143, 363, 312 and 331 s, views 225 s) report run signoff_2's figures round
by round where record top_eco gives them (sections 10 to 13)::

    # round1 before at 941.2 ps (SS): setup WNS -31.9 ps TNS -6917.8 ps, hold WNS 28.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round1: 489 instances touched, 0 nets rerouted
    # round1 after at 941.2 ps (SS): setup WNS -8.0 ps TNS -18.8 ps, hold WNS 28.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round2: 148 instances touched, 159 nets rerouted
    round2: routed in attempt 1, log build/gyre_ltx_eco/round2/logs/route_1.log
    # round2 after at 941.2 ps (SS): setup WNS -3.2 ps TNS -5.9 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round3 after at 941.2 ps (SS): setup WNS 3.7 ps TNS 0.0 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round3 after at 941.2 ps (FF): setup WNS 168.8 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round5: 2 paths under 40 ps, 7 cells to SLVT
    round5: 7 instances touched, 0 nets rerouted
    # round5 after at 941.2 ps (SS): setup WNS 3.7 ps TNS 0.0 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round5 after at 941.2 ps (FF): setup WNS 178.3 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 0 slew, 0 capacitance

Round 2's detailed route peaked at 27.0 GB (``peak = 26995.87 (MB)``). The picture of the
ECO database (``make -f flow/level.mk DESIGN=gyre_ltx
BUILD_DIR=build/gyre_ltx_eco image IMAGE_RESOLUTION=0.4``) is the same file
byte for byte as ``runs/pictures/signoff_2_eco_top.png``.

.. image:: pictures/signoff_2_eco_top.png
   :alt: Top level's second-bin database of runs signoff_2 and signoff_4

The second bin's sign-off with ``--record``
(``signoff run signoff/gyre_ltx_eco.toml -j 8 --record``) started at 15:03,
beside the first bin's release run of the top and, from 15:05, the second
bin's release run: three top sign-offs side by side. At 15:13, ten minutes
in (``PASS frozen 5 of 5 items passed, 330 s``), the kernel ended it for
memory (``Out of memory: Killed process ... (python3) ...
anon-rss:13705636kB``), and it did not run again in this session. So
``runs/signoff.csv`` keeps the gyre_ltx_eco rows that run signoff_2's
sign-off after round 4 wrote (top_eco record, section 11), and the second
bin's figures of this run come from its release run (section 6), whose
record check compared them with those rows.

5 Own scripts and flat timing
=============================

On the first bin's databases, ``make own-checks`` (beside round 2) and
flat timing (after it)::

    PASS scan: 4 of 4 chains flushed over 975 cycles
    PASS scan gyre_link: netlist of build/gyre_link/7_final.odb
    PASS scan: 20 of 20 chains flushed over 2666 cycles
    PASS scan gyre_ltx: netlist of build/gyre_ltx/7_final.odb
    PASS xsim: 0 unknown control values in 798 cycles from cycle 2 after reset, 36 flits through
    PASS slvt_gyre_link         3.3% SLVT, 441 of 13472 cells (at most 25%)
    PASS slvt_gyre_ltx          9.2% SLVT, 5663 of 61454 cells (at most 25%)
    PASS clocks_hierarchy_SS    mean insertion (ps) top_flops 483, top_srams 460, ... u_link3_srams 520; every sink within 121 ps; group means within 49.0 ps of the top's flops
    PASS ir_drop_total          0.47% + 0.82% = 1.29% of the supply, partition and top (at most 3.0%)
    TARGETS PASS (7_final databases)
    OWN CHECKS PASS

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup        2.6          7.3          66.2
    func   SS     hold        18.0         24.2          28.2
    func   FF     hold         7.0          7.0           5.6
    shift  SS     setup     4594.6       4594.6        5170.4
    shift  FF     hold         7.0          7.0           5.6
    FLAT PASS

(rows at TT and FF setup as in run signoff_2, section 7).

On the second bin's databases, ``make own-checks CHECK_SUFFIX=_eco
OWN_CHECKS="scan-sim targets"`` flushed every chain::

    PASS scan: 4 of 4 chains flushed over 975 cycles
    PASS scan gyre_link: netlist of build/gyre_link_eco/7_final.odb
    PASS scan: 20 of 20 chains flushed over 2666 cycles
    PASS scan gyre_ltx: netlist of build/gyre_ltx_eco/7_final.odb

and its targets step failed on the missing sign-off report, as it must::

    FAIL ir_drop_total          could not run: build/signoff/gyre_ltx_eco/report.json does not exist
    TARGETS FAIL: 1 targets failed (7_final databases)

The targets script and flat timing then ran on the second bin's release
run folder (section 6), which holds the same kind of sign-off outputs: the
targets with ``SIGNOFF_DIR`` set to a folder of links to that run's folder
and to the partition's second-bin sign-off (``make targets
CHECK_SUFFIX=_eco``), flat timing with
``TOP_OUT=build/signoff_release/gyre_ltx_eco_j10`` and the second bin's
constraints, as the script otherwise runs it::

    PASS slvt_gyre_ltx          10.4% SLVT, 6414 of 61454 cells (at most 25%)
    PASS ir_drop_total          0.48% + 0.84% = 1.32% of the supply, partition and top (at most 3.0%)
    TARGETS PASS (7_final databases)

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup        3.7          3.7          29.9
    func   SS     hold        18.4         25.0          28.2
    func   FF     hold         7.6          7.6           5.6
    shift  SS     setup     4593.8       4593.8        5170.4
    shift  FF     hold         7.6          7.6           5.6
    FLAT PASS

as in run signoff_2's second bin (top_eco record, section 13).

6 Runs with the release bars
============================

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME``
on this run's databases, each after the ``--record`` run of its
configuration::

    SIGNOFF PASS gyre_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gyre_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gyre_ltx: 31 passed; not applicable: frozen, antenna, rebuilt

(``-j 3``, ``-j 3`` and ``-j 7``; 15, 13 and 46 minutes). The second bin's
top ran first with ``-j 4`` from 15:05; once the first bin's release run had
ended, a second run with ``-j 10`` started at 15:31 into
``build/signoff_release/gyre_ltx_eco_j10``, and the first was stopped at
15:39 (by its id, with 40 of the 194 DRC windows done), since it could not
end within the session. The second::

    PASS  frozen       5 of 5 items passed, 262 s
    PASS  slack        42 of 42 items passed, 625 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  clocks       16 of 16 items passed, 1685 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=312.74 period_ns=0.9412 setup_slack_ns=0.003728 hold_slack_ns=0.007572 timed_endpoints=41468 exceptions=13 excepted_endpoints=32 max_delays_ns=12.824 eco_touched_pct=1.334
    SIGNOFF PASS gyre_ltx_eco: 32 passed; not applicable: antenna, rebuilt

Setup +3.7 ps at SS (``sweep_busy`` into ``u_pick.order_q[38]``), hold
+7.6 ps at FF in both modes, port skew 35.8 ps, static drop 0.84%, 820
instances touched (1.334%): the figures of run signoff_2's release run
after round 5 (top_eco record, section 13).

7 make signoff again, whole, in the same folder
===============================================

In a later session, on the same day, the build folder of this run was
still there. The clone was brought to commit ``768519f`` (records only
since ``8e721f5``), and ``make signoff RECORD=--record THREADS=8
SIGNOFF_JOBS=12`` ran once more in the same folder, from 16:25 to 18:15,
without a stop and with nothing else running beside it but, from 17:45,
the release run below. Its order is that of release 1.0: the top's ECO
rounds after the top's sign-off. Every flow stage of both levels and both
bins was up to date (``[round1] up to date`` ... ``[views] up to date``),
since no input of a stage had changed, and every sign-off, own script and
flat timing ran again::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gyre_ltx: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS gyre_ltx_eco: 31 passed; not applicable: antenna, rebuilt, record
    figures: ... power_mw=312.74 period_ns=0.9412 setup_slack_ns=0.003728 hold_slack_ns=0.007572 timed_endpoints=41468 exceptions=13 excepted_endpoints=32 max_delays_ns=12.824 eco_touched_pct=1.334
    TARGETS PASS (7_final databases)
    OWN CHECKS PASS
    FLAT PASS
    TARGETS PASS (7_final databases)
    OWN CHECKS PASS
    FLAT PASS
    signoff: 12 passed, 0 failed

The top's sign-off took about 34 minutes and the second bin's about 39
(``-j 12``).
Every figure of sections 2, 3, 5 and 6 came again: the four
configurations' sign-off figures, the scan flush (4 of 4 and 20 of 20
chains on both bins), the four-state simulation, the targets (SLVT 3.3%,
9.2% and 10.4%; drop 1.29% and 1.32%) and both bins' flat timing tables,
to the last digit. The second bin's targets and flat timing now read
``build/signoff/gyre_ltx_eco``, as the script names it.

``--record`` wrote ``runs/signoff.csv``. Its rows for gyre_link,
gyre_link_eco and gyre_ltx are the ones already committed; of the
gyre_ltx_eco rows, which run signoff_2's sign-off after round 4 had
written, two changed: ``eco_touched_pct`` from 1.32264 to 1.33403 (round
5's seven cells) and ``power_mw`` from 312.739 to 312.74.

``signoff run signoff/gyre_ltx_eco.toml --release -j 7 --out
build/signoff_release/gyre_ltx_eco_rec`` then compared the second bin with
those new rows::

    PASS  frozen       5 of 5 items passed, 320 s
    PASS  slack        42 of 42 items passed, 719 s
    PASS  clocks       16 of 16 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 2456 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=312.74 period_ns=0.9412 setup_slack_ns=0.003728 hold_slack_ns=0.007572 timed_endpoints=41468 exceptions=13 excepted_endpoints=32 max_delays_ns=12.824 eco_touched_pct=1.334
    SIGNOFF PASS gyre_ltx_eco: 32 passed; not applicable: antenna, rebuilt

It started beside the own scripts and flat timing of the second
``make signoff`` and ended at 18:25. The release runs of gyre_link,
gyre_link_eco and gyre_ltx (section 6) compared rows that this second
``--record`` pass wrote again unchanged, and were not repeated.

8 What the run gives
====================

Both levels give ``SIGNOFF PASS`` at 980.4 ps (first bin) and 941.2 ps
(second bin) on the databases of this one run, built from an empty folder,
with the release bars on all four configurations; the own scripts and flat
timing pass on both bins, and ``make link-handoff``, ``make top-handoff``,
``make link-eco-handoff`` and ``make top-eco-handoff`` wrote every view.
Every figure equals run signoff_2's.

The first ``make signoff`` did not run whole: after the stop for memory
(section 4), the top's ECO rounds and every step after them ran by hand in
the script's steps, and the second bin's ``--record`` sign-off of the top
was ended for memory. The run then went on in the same folder, as stages
are content-hashed: the second ``make signoff`` (section 7), at the order
of release 1.0, found every stage up to date and ran all twelve of its
steps without a stop (``signoff: 12 passed, 0 failed``). Its ``--record``
runs wrote ``runs/signoff.csv`` for all four configurations, and the
second bin's targets and flat timing read the folder that the script names.
