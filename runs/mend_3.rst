==========
Run mend_3
==========

1 Purpose
=========

Run mend_2 signed off main's layout in the first bin, and its five top ECO
rounds left the second bin short: -2.3 ps at SS on the pick's path from
``sweep_busy`` to ``best_all_q[6]`` in the rounds' judge, with the scan
output paths at +0.1 ps, which sign-off reads worse (``runs/mend_2.rst``,
section 5). Run mend_3 reworks the rounds of both levels for that base and
signs off the second bin. It is a development run in the build folder of
runs mend_1 and mend_2, made with the make targets that ``make signoff``
runs: the partition's rounds at 4 threads, the top's at 8. No stage of the
first bin ran again.

2 Changes
=========

Commit ``85142c5``:

* Partition round 2 (``eco/gyre_link/round2.tcl``). Each partition's scan
  output is its chain's last flop and a ``BUFx2`` of LVT into the pin, with
  over 200 ps to spare against the partition's own budget, while the top's
  paths from those pins to its ``scan_out`` ports are its closest at
  941.2 ps. The round gives the four drivers a ``BUFx4f`` of SLVT. A trial
  on the partition's second-bin database, one session at SS, read the
  arrival at ``scan_out[3]`` at 467.2 ps with the ``BUFx2``, 453.8 ps with
  its SLVT flavour, 448.3 ps with the ``BUFx4f`` and 446.5 ps with a
  ``BUFx6f``, all SLVT.
* Top swap rounds (``eco/scripts/round.tcl``, rounds 1 and 3). On run
  mend_2's base, round 3's flavour swaps gave the hold buffer
  ``hold20923`` (``HB2xp67_ASAP7_75t_R``) a ``BUFx2_ASAP7_75t_SL`` of
  another outline, and its two nets cost a detailed route of about 25
  minutes. The swap rounds now hold the hold buffers as well as the cells
  whose flavours differ in outline (``hold_other_outlines``), and undo any
  swap that still changed an outline (``release_other_outlines``). A trial
  session on round 5's database of run mend_2 showed a held ``HB2xp67``
  refused by the database when swapped (``ODB-0368``).
* Top round 2 sizes with SLVT cells only (``set_dont_use`` on every LVT
  and RVT cell for the rest of its session). On run mend_2's base it chose
  an LVT ``BUFx6f`` and ``OA33x2`` and an RVT ``NAND2x1`` on the pick's
  paths and took them from -8.1 to -22.9 ps.
* Round header comments describe run mend_2's base.

3 Partition, second bin
=======================

``make link-eco-handoff THREADS=4``. Round 1 ran again, since
``flow/scripts/eco.tcl`` and ``eco/scripts/round.tcl``, inputs of every
round, had changed since run mend_1 made it, with run mend_1's result
(125 s)::

    # round1 before at 941.2 ps (SS): setup WNS 7.2 ps TNS 0.0 ps, hold WNS 35.9 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 157.6 ps TNS 0.0 ps, hold WNS 14.9 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round1: 0 instances touched, 0 nets rerouted

Round 2 (1,239 s, most of it the detailed route of 8 nets on the routed
partition, which ended with 0 violations)::

    round2: output1490 drives scan_out[0] as BUFx4f_ASAP7_75t_SL
    round2: output1491 drives scan_out[1] as BUFx4f_ASAP7_75t_SL
    round2: output1492 drives scan_out[2] as BUFx4f_ASAP7_75t_SL
    round2: output1493 drives scan_out[3] as BUFx4f_ASAP7_75t_SL
    round2: 4 instances touched, 8 nets rerouted
    # round2 after at 941.2 ps (SS): setup WNS 7.5 ps TNS 0.0 ps, hold WNS 35.7 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round2 after at 941.2 ps (FF): setup WNS 157.6 ps TNS 0.0 ps, hold WNS 14.6 ps TNS 0.0 ps, 0 slew, 0 capacitance

Views followed (68 s). ``signoff run signoff/gyre_link_eco.toml -j 4
--record`` (beside the top's rounds)::

    PASS  frozen       5 of 5 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  slack        36 of 36 items passed, 576 s
    PASS  drc          3 of 3 items passed, 1067 s
    PASS  mutants      2 of 2 items passed, 1274 s
    figures: ... power_mw=64.649 period_ns=0.9412 setup_slack_ns=0.007493 hold_slack_ns=0.012276 ... eco_touched_pct=0.057294
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

4 Top, second bin
=================

``make top-eco-handoff THREADS=8``, on run mend_2's top and the
partition's new views. Every round ran again, since its inputs had
changed. The rounds' judges, each corner in a session of its own:

======  ======  ======================  ==========  ==========  =========  ========  ========
Round   Time    Edits                   Touched     Rerouted    WNS SS     TNS SS    Hold FF
                                                    nets        (ps)       (ps)      (ps)
======  ======  ======================  ==========  ==========  =========  ========  ========
before  --      --                      --          --          -30.3      -5,511.8  +5.9
1       599 s   flavour swaps           565         0           -8.1       -16.4     +5.9
2       2552 s  SLVT sizes              74          274         -8.7       -19.6     +5.8
3       463 s   swaps, 10 ps margin     140         0           +9.9       0         +5.8
4       402 s   hold at FF              0           0           (1)        (1)       +5.8
5       437 s   SLVT on scan outputs    4           0           +9.9       0         +5.8
======  ======  ======================  ==========  ==========  =========  ========  ========

(1) Round 4 is judged under the flow's constraints, with the test controls
free, which time the shift paths at the functional clock (-90.9 ps at SS);
sign-off's functional mode holds them at 0.

Round 1 left the same two kinds of path as on run mend_2: the pick's
registers from ``sweep_busy`` at -8.1 ps, and the scan outputs, now well
clear with the partitions' stronger drivers (TNS -16.4 ps, against -24.4
ps on the old views). Round 2's session estimated +1.2 ps after 75 sizes,
and its judge after routing read -8.7 ps on ``sweep_busy`` to port 1's
``f2_pick[0]``: that path keeps LVT and RVT cells of the base
(``AND3x4`` of LVT, 122 ps; ``OA33x2``, ``AND3x1`` and ``NOR2x1`` of RVT),
which round 1, at a margin of 0, had no reason to swap while it met the
period. Round 3 swapped them with its margin of 10 ps, held 12,374 cells
and undid no swap, and routed nothing: +9.9 ps on ``best_all_q[6]``, with
the next endpoints at +10.1 ps. Round 4 found no hold to repair (hold
+5.8 ps at FF). Round 5 found two scan output paths under 40 ps
(``scan_out[15]`` at +27.4 ps, ``scan_out[9]`` at +29.1 ps) and gave four
top cells on them the SLVT flavour. Final and views followed (352 s for
the views). The top's cells after round 5: 64,437, of which 10.9% SLVT.

.. image:: pictures/mend_3_top_eco.png

5 Top, second bin sign-off
==========================

``signoff run signoff/gyre_ltx_eco.toml -j 8 --record`` (3,303 s)::

    PASS  equiv        6 of 6 items passed, 278 s
    PASS  frozen       5 of 5 items passed, 324 s
    PASS  slack        42 of 42 items passed, 907 s
    PASS  mutants      2 of 2 items passed, 1189 s
    PASS  drc          3 of 3 items passed, 2459 s
    PASS  clocks       16 of 16 items passed, 2754 s
    PASS  routing      5 of 5 items passed, 3303 s
    PASS  faults       3 of 3 items passed, 34 s
    figures: ... power_mw=317.16 period_ns=0.9412 setup_slack_ns=0.009869 hold_slack_ns=0.003208 timed_endpoints=42240 ... eco_touched_pct=1.2648
    SIGNOFF PASS gyre_ltx_eco: 31 passed; not applicable: antenna, rebuilt, record

The worst setup path is the round judge's, ``sweep_busy`` to
``best_all_q[6]`` at +9.9 ps (func, SS); the worst hold is port 0's
``pin_hdr_q[1]`` at +3.2 ps (FF), as in the first bin. Sign-off reads the
path from ``u_link3/scan_out[3]`` to ``scan_out[15]`` at +17.1 ps, where
round 5's judge read +27.4 ps. The port budgets refer to the register
nearest the mean clock arrival: sign-off's is port 3's ``entry_q[287]``,
clocked at 467.5 ps (late, SS), and the OpenROAD sessions of the rounds
chose ``spare_c17_ff0`` at 477.8 ps, read in one session on the ECO
database. The rounds' judges therefore read output paths about 10 ps
better than sign-off, and input paths about 10 ps worse. The five rounds
touched 782 instances in all.

6 Own scripts and flat timing, second bin
=========================================

``make own-checks CHECK_SUFFIX=_eco OWN_CHECKS="scan-sim"`` (beside the
sign-off) flushed every chain of both ECO databases::

    PASS scan: 4 of 4 chains flushed over 975 cycles
    PASS scan gyre_link: netlist of build/gyre_link_eco/7_final.odb
    PASS scan: 20 of 20 chains flushed over 2710 cycles
    PASS scan gyre_ltx: netlist of build/gyre_ltx_eco/7_final.odb
    OWN CHECKS PASS

``make own-checks CHECK_SUFFIX=_eco OWN_CHECKS="targets"``, after the
sign-off::

    PASS slvt_gyre_link         3.5% SLVT, 481 of 13654 cells (at most 25%)
    PASS slvt_gyre_ltx          10.9% SLVT, 7026 of 64279 cells (at most 25%)
    PASS srams                  4 in the top, 7 in each of 4 partitions, 32 in all
    PASS credit_return          32 paths, 4 to 4 register stages from rev*_credit to the allocator's counters (at most 5), counted in the netlists
    FAIL clocks_hierarchy_SS    mean insertion (ps) top_flops 466, top_srams 458, u_link0_flops 560, u_link0_srams 588, ...; every sink within 190 ps; off the top's flops by more than 47.1 ps: u_link0_flops +93.8 ps, u_link0_srams +121.9 ps, u_link1_flops +97.4 ps, u_link1_srams +125.5 ps, u_link2_flops +87.0 ps, u_link2_srams +115.0 ps, u_link3_flops +80.3 ps, u_link3_srams +108.4 ps
    FAIL clocks_hierarchy_FF    ...; off the top's flops by more than 47.1 ps: u_link0_flops +79.3 ps, ... u_link3_srams +83.9 ps
    PASS ir_drop_total          0.48% + 0.85% = 1.33% of the supply, partition and top (at most 3.0%)
    PASS spares_gyre_link       192 spare cells in 16 clusters (16 with flip-flops), ... farthest logic cell _10180_ at 25.8 um (at most 30.0 um)
    PASS spares_gyre_ltx        864 spare cells in 72 clusters (55 with flip-flops), ... farthest logic cell clkload64 at 26.4 um (at most 30.0 um)
    PASS spares_frozen_gyre_link 192 spare cells alike in the base and second bin databases: master, origin, orientation, pin nets
    PASS spares_frozen_gyre_ltx 864 spare cells alike in the base and second bin databases: master, origin, orientation, pin nets
    TARGETS FAIL: 2 targets failed (7_final databases)

The clock arrival across the levels fails as in the first bin (run
mend_2, section 6): the rounds keep the clock tree. The four-state
simulation reads the top's synthesized netlist, which both bins share
(sign-off proves each round equivalent to it), so ``make signoff`` runs it
for the first bin only, and it did not run in this run.

Flat timing (``THREADS=4 TOP_OUT=build/signoff/gyre_ltx_eco
LINK_OUT=build/signoff/gyre_link_eco FLAT_DIR=build/flat_eco
FLAT_SDC_FUNC=constraints/gyre_ltx/eco_func.sdc bash
scripts/flat_timing.sh``, as ``make signoff`` runs it; a first start
before the sign-off had written its report failed on ``missing
build/signoff/gyre_ltx_eco/report.json``)::

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup        0.2          9.9           7.5
    func   SS     hold        41.7         12.6          35.7
    func   TT     setup      112.5         87.9         118.9
    func   TT     hold        28.4         11.1          23.3
    func   FF     setup      158.0        130.5         173.9
    func   FF     hold         6.8          3.2          12.3
    shift  SS     setup     4662.1       4662.1        5136.1
    shift  SS     hold        33.5         12.6          35.7
    shift  TT     setup     4769.8       4769.8        5245.1
    shift  TT     hold        23.6         11.1          23.3
    shift  FF     setup     4834.0       4834.3        5309.1
    shift  FF     hold         6.8          3.2          12.3
    FLAT PASS

The flat worst setup path is ``ing0_valid`` to port 0's ``ready_q`` at
+0.2 ps, which the top's sign-off reads at +27.5 ps. Flat timing's mean
clock arrival counts the partitions' registers, which come 80 to 126 ps
after the top's, so its port budgets refer to ``spare_c63_ff0``, clocked
at 494.8 ps, 27.3 ps after sign-off's reference: the whole difference.
The path itself (an ``AND2x2`` of 119.6 ps and four RVT gates) is the
same in both. It is a consequence of the clock arrival miss above, and
the margin is listed in the README with it.

7 Not run
=========

The release run from an empty build folder and the ``--release`` runs.
The clock arrival across the levels stays a listed miss: its fix is a new
tree and back end of the top in both bins.

8 The partitions' clock arrival, read on run mend_2's top
=========================================================

Read in OpenROAD sessions on the first bin's databases, to find where the
tree stage's estimate and the routed tree part (no database was written):

* On the global route stage's database, the partitions' ``clk`` pins are
  reached at 221.2, 220.7, 220.7 and 220.4 ps (SS) with placement wires,
  as the tree stage judged them, and at 308.0, 308.0, 299.2 and 290.9 ps
  with the global router's wires. Extracted after routing, sign-off reads
  ``u_link3/clk`` at 281.7 ps.
* The trunk's net ``clknet_clkbuf_partition_1``, from the trunk's end at
  (206.8, 132.6) um to the two branch buffers at x = 108.1 and 305.5 um,
  has global route guides of 112.9 um on M2 and 72.4 um on M3, although
  ``CLOCK_MIN_ROUTING_LAYER`` is M4; routed, it has 54 um on M2, 35 um on
  M3, 39 um on M4, 60 um on M5, 104 um on M6 and 22 um on M7, and no
  non-default rule. The branch nets ``clknet_clkbuf_partition_2`` and
  ``_5`` have 107 and 97 um of guides on M4.
* A first global route of the tree stage's database alone, with the
  stage's layer settings and before any repair, already gives that net
  85 um of guides on M2 and 85 um on M3, and reads the pins at 265.6 to
  275.4 ps. The layers report 21% or less of their resources in use, M7
  1.5%. The trunk runs 3 um north of the partitions' clock pins, along
  their north edges, where their pins toward the top's logic stand.

A trial of the tree stage in a scratch folder, with a copy of
``flow/gyre_ltx/cts_post.tcl`` that is not committed, judged the
partitions' pins once on the global router's wires (``global_route``,
``estimate_parasitics -global_routing``) and added each pin's offset from
its placement estimate to the target of the register tree's delay. The
pins read 322.8 to 331.7 ps on routed wires against 267.1 to 267.8 ps on
placement wires at that step, and the stage put six buffers ahead of the
register tree instead of three (core registers 545.9 ps, partitions'
about 539.2 ps). The session then stopped with a segmentation fault in
``worst_slack_scene`` after the next ``detailed_placement``, and wrote no
database; the trial was not taken further.

A second trial, in a scratch folder as well, took run mend_2's global
route database (``6_1_grt.odb``, after the stage's repairs), gave the
four trunk nets driven by ``clkbuf_partition_0``, ``_1``, ``_2`` and
``_5`` new guides on M6 and M7 alone (a stack at each pin, M6 along the
driver's row, M7 along each load's column; the script is not committed),
and ran the route stage's script on it at 8 threads (about 67 minutes, 0
violations), then the flow's extraction. On those wires, at SS::

    trial: u_link0/clk 228.1 ps (SS, late)
    trial: u_link1/clk 229.6 ps (SS, late)
    trial: u_link2/clk 228.6 ps (SS, late)
    trial: u_link3/clk 223.7 ps (SS, late)
    trial: top clk registers mean 467.8 ps over 8753
    trial: clknet_clkbuf_partition_1 M5:0 M4:0 M3:0 M6:197

The same script on run mend_2's own route database reads the pins at
296.1, 299.9, 290.0 and 283.3 ps and the top's registers at 467.5 ps, so
the guides take 59.6 to 70.3 ps off the pins, and the trunk stage from
``clkbuf_partition_1`` to ``_5`` takes 81.7 ps instead of 127.5 ps. The
pins then come within 3 to 9 ps of the tree stage's estimate (221 ps).
Taken off the own check's figures above, the partitions' flops would
come 21 to 27 ps after the top's and their SRAMs 49 to 55 ps after, still
just past the window of 47.1 to 49.0 ps: the tree stage aims with the
view's insertion of 254 ps, while the partitions' flops come about 264 ps
and their SRAMs about 292 ps after their pin. Aiming at the middle of the
two groups (about 278 ps) would add about one buffer ahead of the
register tree. This database was not taken through the post-route stage
or sign-off.

So the tree stage's target for the partitions' pins rests on wires that
the router does not give the trunk, and guides on M6 and M7 for the
trunk's nets after global routing give it those wires. With the target
moved to the middle of the partitions' register groups, that needs a new
back end of the top from the tree stage on, in both bins.

