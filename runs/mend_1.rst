==========
Run mend_1
==========

1 Purpose
=========

The RTL gets four mends of the pick and of the acknowledgment timeout, and
both levels are laid out again from synthesis on the base with spare cells.
Run mend_1 is a development run made stage by stage in one build folder with
the make targets that ``make signoff`` runs, at 8 threads for the flow and 4
jobs for each sign-off. It started from an empty build folder.

2 RTL
=====

The mends, as the Gyre-LTX Specification, section 2.1.4, and the Gyre-LTX
Interface and Register Guide, section 4.5, now describe them:

=====  ============================================  ==========================================
Fault  Cause                                         Mend
=====  ============================================  ==========================================
1      A refused ordered head never picked again,    It picks again when its flow holds nothing
       so a head put on a link that was down or      on its link. Its bucket, and the port's
       never credited its VL waited for ever with    queued head of the same bucket, take the
       its port.                                     new link (``ltx_head_queue``,
                                                     ``ltx_flowset``, ``ltx_guard``).
2      Heads picked in one cycle never shared a      A head whose best free link is worse in
       link, so a head took a paused link or one     keys 1 to 3 than its best link shares that
       without credit when the live link was taken.  link (``ltx_pick``).
3      The port's current link ranked above a link   Keys 4 and 5 swapped (``ltx_pick``).
       that no other port used, so two ports stayed
       paired on one link.
4      The timeout fired only when the count         The timeout fires at or above
       equalled ``ACK_TIMEOUT``, so a lower value    ``ACK_TIMEOUT``, and the count stops at
       written during a drought waited for a wrap.   65,535 (``link_window``).
=====  ============================================  ==========================================

The flowset pipeline model gained the new pick of a refused ordered head
(``REPICK_ORDERED`` = 2, Gyre-LTX Protocol Models, section 5.3). Its first
form found an order failure: a head whose guard was read in the cycle of the
move, and whose bucket the move changed, could move again at its F2. The RTL
was changed before any layout of it was kept, and ``flowset_repick`` and
``flowset_repick_gap0`` then passed (1,458,687 and 1,091,543 states), with
the other flowset configurations and every counterexample run as before.

The testbench's run ``mends`` (seed 13) holds one part for each fault.
Each part also runs alone, and each was run on the RTL before the mends
(commit ``ff95a73``) and on that of ``a3618d0``. Its first failure on the
old RTL is given below, and every part passes on the new.

===================  =====================================================================
Part (seed)          First failure on the RTL before the mends
===================  =====================================================================
ordered_refused      ``cycle 976: port 0 packet 0 not sent within 400 cycles``
pause_share          ``cycle 1055: port 0 packet 12 not sent within 600 cycles``
link_spread          ``cycle 2658: 2 ports gathered on link 1: link 0 idle for 2000 cycles
                     in a row while ports waited``
timeout_lower        ``cycle 1214: link 3: no replay within 16 cycles of ACK_TIMEOUT 96,
                     written after 735 cycles or more without acknowledgment``
===================  =====================================================================

The parts ran alone with seeds 13 to 16 for this table, and with seeds 1
to 40 each, passing on the new RTL and failing on the old every time. The
workload's new window gave 1,073.3 Gb/s on the new RTL and 972.6 Gb/s,
with a link idle for 174 cycles in a row, on the old. ``signoff run ...
--only lock,design,bench`` passes on both levels with the twelve runs.

3 Partition
===========

The partition changed only in ``link_window.sv``. Stage times in seconds:
synth 28, floorplan 19, gpl 20, place 11, cts 40, grt 89, route 746, eco 66,
final 40, views 55. The place stage made 192 spare cells in 16 clusters
(1.84% of 10,415 cells, farthest logic cell 25.8 um). The tree's hold repair
inserted 2,463 hold buffers and global route's 17, and the detailed route
ended with 0 violations. The stages judged::

    grt at 980 ps (SS): setup WNS 10.5 ps TNS 0.0 ps, hold WNS 41.1 ps TNS 0.0 ps
    grt at 980 ps (FF): setup WNS 176.9 ps TNS 0.0 ps, hold WNS 20.1 ps TNS 0.0 ps
    eco: 6_2_route.odb at SS alone, setup 24.2 ps, hold 35.9 ps, 0 electrical violations
    eco: 6_2_route.odb at FF alone, setup 171.2 ps, hold 14.9 ps, 0 electrical violations
    eco: nothing left to repair, 6_2_route.odb passes as it is

The second bin's round 1 found nothing to repair at 941.2 ps::

    # round1 before at 941.2 ps (SS): setup WNS 7.2 ps TNS 0.0 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round1: 0 instances touched, 0 nets rerouted

.. image:: pictures/mend_1_link.png
   :alt: Routed partition of run mend_1

``signoff run signoff/gyre_link.toml -j 4 --record`` and then
``signoff run signoff/gyre_link_eco.toml -j 4 --record`` passed, with the
bench of commit ``a3618d0``::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: ... power_mw=63.108 period_ns=0.98 setup_slack_ns=0.02871 hold_slack_ns=0.012128 timed_endpoints=9482 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=64.648 period_ns=0.9412 setup_slack_ns=0.007159 hold_slack_ns=0.012128 ... eco_touched_pct=0

Against run spares_1 on the RTL before the mends, setup fell from +33.6 ps
to +28.7 ps in the first bin and from +20.0 ps to +7.2 ps in the second, and
hold rose from +7.3 ps to +12.1 ps. The mutants check, run with the same
bench, caught 29 of the 30 mutants of its draw (28 with the design's own
bench alone) and 20 of 20 in control logic. Survivor 108 of the control
draw (``discard_busy`` stuck at 0) had survived the bench before the
protocol run held a cut packet's tail past the partner's return, and the
bench now catches it. Survivor 28 is the pending one.

4 Top
=====

Stage times in seconds: synth 84, floorplan 177, gpl 170, place 46, cts
658, grt 1,088, route 3,357. The place stage made 864 spare cells in 72
clusters (1.75% of 49,439 cells, farthest logic cell 26.4 um). The tree's
hold repair inserted 11,126 hold buffers and global route's 938 (run
spares_1: 8,480 and 141). Global route left no overflow on any layer and
judged::

    grt at 980.4 ps (SS): setup WNS -95.6 ps TNS -201.5 ps, hold WNS 20.8 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 98.8 ps TNS 0.0 ps, hold WNS -55.7 ps TNS -55.7 ps

The worst setup path at global route ran from the port ``scan_in[15]`` into
``u_link3``'s scan input, which the functional constraints make false once
the post-route stage reads them with ``scan_en`` held. The next were
``u_link3/scan_out[2]`` to ``scan_out[14]`` (-29.1 ps) and
``u_regs.idle_gap[9]`` into the idle-gap window registers (-21.8 ps). No
path of the pick or the flowset was among the five worst, so the mended
pick did not cost its loop. The make target then went on to the detailed
route, which ended with 0 violations.

The post-route stage stopped at its first start: its detailed route left
pins without access points, and the retry could not find the instance of
``u_datapath.u_crossbar.xb_data[199]$_DFF_P_/D``, whose name the router
prints without the database's escapes. With that fixed in
``flow/scripts/eco.tcl`` (commit ``a3618d0``) the stage ran again from the
routed database::

    eco: 6_2_route.odb at SS alone, setup -36.4 ps, hold 27.4 ps, 73 electrical violations
    eco: 6_2_route.odb at FF alone, setup 101.9 ps, hold -26.9 ps, 16 electrical violations
    eco: 314 hold buffers added at FF
    eco: 6_3_eco_pass1.odb at SS alone, setup -20.8 ps, hold 28.0 ps, 29 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 101.9 ps, hold 3.3 ps, 4 electrical violations
    eco: 6_3_eco_pass2.odb at SS alone, setup -22.9 ps, hold 26.8 ps, 12 electrical violations
    eco: 6_3_eco_pass2.odb at FF alone, setup 101.4 ps, hold 2.1 ps, 0 electrical violations
    eco: 6_3_eco_pass3.odb at SS alone, setup -23.5 ps, hold 26.8 ps, 7 electrical violations
    eco: 6_3_eco_pass3.odb at FF alone, setup 100.8 ps, hold 2.1 ps, 0 electrical violations
    eco: violations remain after three passes, 6_3_eco_pass3.odb passes as it is

Its first pass added 314 hold buffers at FF alone (run spares_1: 147;
release 1.0: 59 in a session of both corners). The stage took 5,627 s. The
setup misses left after the second pass, which the third did not mend,
are the two functional paths from ``u_link3``'s scan outputs to the block's
ports (the third pass's judge)::

    u_link3/scan_out[3] -> scan_out[15]   -23.5 ps
    u_link3/scan_out[2] -> scan_out[14]   -14.2 ps

``u_link3`` sits at the south-east (x = 322 um) and the ports at the west
edge (x = 0, y = 146 um). Each path arrives at the partition's pin at about
715 ps, 433 ps after the partition's clock pin, and then crosses the die
through four SLVT ``BUFx12f`` about 110 um apart and an output buffer, 75
to 109 ps a segment. Setup repair cannot size these any further, and the
stage does not add buffers on a routed database. Release 1.0's first bin met
them (its worst setup path, +7.3 ps, lay elsewhere), and its second bin
needed round 5 for them. Shorter segments, or the two nets on M6 and M7, where global
route used 20.8% and 1.5% of the tracks, are the fixes to try.

The final database and the views followed (final 145 s, views 230 s).
The final stage's own report, which reads both corners in one session,
gives::

    final at 980.4 ps (SS): setup WNS -67.8 ps TNS -119.4 ps, hold WNS -28.1 ps TNS -54.6 ps
    final at 980.4 ps (FF): setup WNS 106.5 ps TNS 0.0 ps, hold WNS -33.7 ps TNS -33.7 ps

where the stage's judges of each corner alone read -23.5 ps and +2.1 ps.

.. image:: pictures/mend_1_top.png
   :alt: Routed top level of run mend_1

The top's sign-off on the final database (``signoff run
signoff/gyre_ltx.toml -j 10``, into a folder of its own and without
``--record``, about 40 minutes)::

    FAIL  electrical   11 of 13 items passed, 681 s
            fail slew/func/SS: 7 pins over; worst _63539_/A2 0.3704 ns (at most 0.32), place11273/A 0.3703 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed, 682 s
            fail output_setup/func/SS: -0.035943 ns (at least 0), u_link3/scan_out[3] to scan_out[15]; 2 of 1293 endpoints miss, by 0.06256 ns in all
    PASS  drc          3 of 3 items passed, 1404 s
    PASS  clocks       16 of 16 items passed, 1727 s
    figures: ... cell_area_um2=8601.8 wire_length_um=7.1119e+05 power_mw=309.18 period_ns=0.9804 setup_slack_ns=-0.035943 hold_slack_ns=0.005096 timed_endpoints=42240 exceptions=13 excepted_endpoints=32
    SIGNOFF FAIL gyre_ltx (not signed off): 28 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt

Every other check passed, the bench, coverage, mutants and gate-level
simulation of the mended RTL among them. Sign-off reads the scan output
path 12 ps worse than the stage's judge (-35.9 against -23.5 ps), and hold
+5.1 ps at FF. The seven slew misses at SS (320 ps limit, worst 370 ps) are
the seven electrical violations that the post-route stage left after its
third pass. The record check compares with release 1.0's rows of
``runs/signoff.csv`` and fails on the new cell count, area, wire length
and bench cycles, and on the new throughput figure, which has no row.

5 Not run
=========

The top's second bin, the own scripts and flat timing of either bin, the release run
from an empty build folder and the ``--release`` runs. The top's ECO rounds
in ``eco/gyre_ltx`` were written for release 1.0's base and have not run on
this one.
