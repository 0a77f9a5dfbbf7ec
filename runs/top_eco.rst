===================
Run top_eco_trial
===================

1 Purpose
=========

Trial of the top level's timing ECO to the second speed bin, 941.2 ps
(1.0625 GHz), on a copy of the routed database of run top_route_3. That
database is not the frozen base of the second bin: it misses setup at
980.4 ps by 31.9 ps and was not signed off (Run top_route, section 6.2),
and the top's first bin is still being closed. The trial tries the top's
ECO rounds, its second-bin constraints and sign-off configuration, and the
own checks of the second bin on a start that misses setup by about 70 ps.
No figure of this record is a sign-off figure of the block.

The copy of top_route_3 (``7_final.odb``, ``.gds``, ``.v``, ``.def``,
``parasitics/7_final.spef`` and ``synth.v``) stood in ``build/gyre_ltx``.
The round ran with ``make top-eco-round1 THREADS=3`` and ``make
top-eco-final``, the partition read by the views and GDS of its own ECO
(run link_eco_r1). Every session was kept under 12 GB.

2 Frozen database at 941.2 ps
=============================

The round's judging sessions read the copy first, each corner in a session
of its own::

    # round1 before at 941.2 ps (SS): setup WNS -71.1 ps TNS -13779.9 ps, hold WNS 11.9 ps TNS 0.0 ps, 296 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 96.1 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps, 92 slew, 0 capacitance

At SS, 550 endpoints miss setup. They are grouped below by register.

==========================================================================  =====
Endpoints                                                                   Count
==========================================================================  =====
``u_alloc.credit_q``                                                        257
``u_alloc.occupancy_q``                                                     120
``u_pick.order_q``                                                          46
``u_crossbar``: ``xb_data``, ``vl_q``, ``select_q``, ``link_busy_q``        39
``u_alloc``: ``priority_q``, ``last_grant_vl``, ``pointer_q`` and two more  34
Head queues and flowset pipelines                                           41
Clock gate enables                                                          11
``scan_out[13]``, ``scan_out[14]``                                          2
==========================================================================  =====

The worst path runs from ``g_port[3].u_queue.front_vl_select[1]`` through
a BUFx16f with 42 loads, whose wire takes 82.4 ps and leaves a 248.5 ps
edge, to the enable of clock gate ``_74203_``, which is clocked 180.2 ps
before the launching register (285.3 ps against 465.5 ps)::

    42   67.0   70.7   35.5  635.3 ^ wire28233/Y (BUFx16f_ASAP7_75t_R)
               248.5   82.4  717.7 ^ _41009_/A2 (OAI22x1_ASAP7_75t_SL)
    ...
                             -71.1   slack (VIOLATED)

Of the gates on the 60 worst paths, flops and clock gates aside, 678 are
SL, 297 L and 183 R.

Hold at FF with the 28 ps that the post-route stage adds at the
partitions' clock pins (``flow/gyre_ltx/eco.tcl``) reads -13.6 ps on 108
partition inputs, most of them ``rev*_pause_quanta`` and ``u_link2``'s
``xb_data``, because top_route_3's post-route stage came before that
margin. A session that loads SS and FF together reads hold misses on 8
AXI4-Lite endpoints, up to -29.6 ps at ``u_bridge.cfg_wdata[31]``, that FF
alone does not show.

3 Router memory
===============

A probe session on the copy destroyed the wires of 30 nets and ran
``detailed_route`` at 3 threads. Pin access took 15 minutes at 2.1 GB.
Four minutes into the first pass the router stood at 10.8 GB with 10% of
the die done, and it was stopped at 11.5 GB::

    Completing 10% with 0 violations.
    elapsed time = 00:04:22, memory = 10818.83 (MB).

The post-route stage of top_route_2 routed at 8 threads with a peak of
28.5 GB. The top's ECO routing therefore does not fit in 12 GB, and
the trial's round keeps every wire.

4 Rounds
========

The round is ``eco/gyre_ltx/round1.tcl``, run by ``eco/scripts/round.sh``
as for the partition. Its edits were chosen in a session of SS alone. The
table below gives the round's judging sessions, which time the flow's
constraints with the test controls free, and sign-off, which times each
mode apart (section 5). All figures are at 941.2 ps on extracted
parasitics; TNS is at SS in functional mode.

============  ========  =========  ==========  =========  =======  =======  ========  ========  ======
Database      Judged    Setup SS   TNS SS      Setup SS   Hold FF  Hold FF  Touched   Touched   SLVT
              by        func (ps)  func (ps)   shift      func     shift    in the    in all    share
                                               (ps)       (ps)     (ps)     round
============  ========  =========  ==========  =========  =======  =======  ========  ========  ======
frozen        round     -71.1      -13,779.9   n/a        +1.4     n/a      n/a       0         9.7%
round1        round     -38.1      -161.7      n/a        +1.4     n/a      686       686       10.8%
round1        sign-off  -38.1      -180.3      +4,690.3   +4.1     +4.1     686       686       10.8%
============  ========  =========  ==========  =========  =======  =======  ========  ========  ======

The SLVT share is that of the round's cell report (6,678 of 61,738 cells),
and 686 instances are 1.1% of the frozen database's 61,738 placed cells.

4.1 Round 1: flavour swaps on the allocator loop
------------------------------------------------

The round runs ``repair_timing -setup`` with the flavour move alone, no
sizing, buffering, cloning or pin swaps, so that every cell keeps its
outline and pins and no wire changes. It swapped 686 cells to a faster
flavour and found no net to route::

    round1: 686 instances touched, 0 nets rerouted
    round1: every wire kept, no routing
    # round1 after at 941.2 ps (SS): setup WNS -38.1 ps TNS -161.7 ps, hold WNS 11.9 ps TNS 0.0 ps, 296 slew, 0 capacitance
    # round1 after at 941.2 ps (FF): setup WNS 96.1 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps, 92 slew, 0 capacitance

Thirteen endpoints still miss at SS, 161.7 ps in all. Eight are clock gate
enables reached from ``g_port[1].u_queue.entry_length[0]`` through a
BUFx10 with 30 loads (worst -38.1 ps at ``_74177_``), four are credit
counters (-3.4 ps and better) and one is ``scan_out[14]`` (-17.5 ps), an
output of ``u_link3`` through the top's buffers, which the swaps did not
reach. The hold and slew figures did not move.

The round took three runs. In the first, the flavour move swapped clock
tree buffers despite the clock nets' dont_touch, and the round's own check
stopped it::

    Error: round.tcl, 239 round1: clock tree cells changed: clkbuf_leaf_2_clk clkbuf_leaf_8_clk clkbuf_0_clk ...

The round now holds every cell on a clock net for its edits. In the second,
the global router's incremental update dropped the wires of all 1,867 nets
of the swapped cells, and the routed-design check stopped the routing step::

    [WARNING ODB-0232] Net _00113_ is not routed.
    Error: round.tcl, 286 round1: nets left unrouted

``eco/scripts/round.tcl`` now sets every wire aside over the edits and
drops only those of the rerouted nets. The third run took 25 minutes
(judging, edits and extraction) at a peak of 3.7 GB.

5 Sign-off
==========

Sign-off of the round's database left out drc, the checks of the sources
and bench (bench, coverage, mutants, gatesim), faults and record. At
``-j 3`` with every other check it passed 11.5 GB within six minutes and
was stopped, and again at ``-j 2`` while the frozen check ran, whose start
database held 6.8 GB in the tool's own process. The checks were therefore
run in parts. The frozen check alone (``--only frozen -j 1``, 335 s,
5.2 GB) found 686 cells resized and none added, removed or moved, and no
net rerouted::

    PASS  frozen       5 of 5 items passed, 335 s

The timing checks (``--only corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals -j 2 --out build/signoff/ltx_eco_trial``,
72 minutes, 8.0 GB) read::

    FAIL  slack        41 of 42 items passed, 783 s
            fail setup/func/SS: -0.038121 ns (at least 0), u_datapath.g_port[1].u_queue.entry_length[0]$_DFFE_PP_/QN to _74177_/ENA; 14 of 18929 endpoints miss, by 0.1803 ns in all
    FAIL  clocks       12 of 16 items passed, 4329 s
            fail port_skew/func/SS/clk: 0.061042 ns (at most 0.04706), u_datapath.g_port[0].u_ingress.pin_data_q[232]$_DFFE_PP_/CLK at 0.3492, mean 0.4102; 72 of 1333 port registers over
            fail slew/func/TT: 61.622 ps (at most 60), u_datapath.g_port[2].u_flowset.f2_bucket[1]$_DFFE_PP_/CLK; 1 of 8621 pins over
    FAIL  electrical   7 of 13 items passed, 781 s
            fail slew/func/SS: 296 pins over; worst u_link3/cfg_wdata[24] 0.919 ns (at most 0.32), u_link3/cfg_wdata[19] 0.9099 ns (at most 0.32)
    PASS  exceptions   3 of 3 items passed, 4328 s
    PASS  constrained  19 of 19 items passed, 4330 s
    PASS  sdc          20 of 20 items passed, 4336 s
    figures: period_ns=0.9412 setup_slack_ns=-0.038121 hold_slack_ns=0.004149 ...

Equivalence with the frozen synthesized netlist and the rtl check passed
(``--only equiv,rtl -j 1``, 8 minutes, 2.0 GB), the rtl check with 5 of
28,918 compare points (``u_pick.pending_q``) resting on random cycles::

    PASS  equiv        6 of 6 items passed, 121 s
    PASS  rtl          7 of 7 items passed, 346 s

Sign-off reads the second bin's functional constraints, which set the
period and source the first bin's file, with no complaint in sdc or
exceptions. Hold passes in both modes at every corner. The period goal
passes; the goals on throughput, die area and the touched share need the
figures of the bench, placement and frozen checks, which this part did not
run, and are reported as errors.

Port skew is held to 5% of the period, which is 47.1 ps at 941.2 ps
against 49.0 ps at 980.4 ps, and the ECO cannot move the clock tree, so 72
port registers miss where top_route_3 had 48 over at the first bin's limit
(Run top_route, section 6.2). The clock slew at one flowset register is
that of top_route_3's tree. The 296 slew misses are in the copy before the
round too. 242 of them are partition inputs (123 ``xb_data`` pins, 117 of
them into ``u_link0`` at up to 516 ps, 95 ``cfg_wdata`` at up to 919 ps,
16 ``cfg_addr`` and 8 scan and test inputs), and the rest are the top's
own pins, up to 370 ps, that top_route_3's sign-off listed. The partition
inputs have been held to 320 ps only since commit ``92c550b`` limited
every net of the top, after top_route_3 was signed off.

The layout checks ran in two more parts at ``-j 1``. Placement, grid,
macros and lvs passed (``--only placement,macros,grid,lvs,levels,goals``,
35 minutes, 10.3 GB), and the die area goal passed::

    PASS  placement    4 of 4 items passed, 303 s
    PASS  grid         7 of 7 items passed, 422 s
    PASS  macros       11 of 11 items passed, 556 s
    PASS  lvs          7 of 7 items passed, 807 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail gyre_link: no run of its own has judged this GDS; see 'signoff help levels'
    figures: die_area_um2=96097 core_area_um2=94575 cell_area_um2=8160.4

The partition's GDS in ``build/gyre_link_eco`` is the one that its second
run (``make link-eco-handoff``) streamed after run link_eco_r1 was signed
off, so no sign-off of the partition has judged it, and levels fails. The
placement check counts 61,738 placed cells, taps and fill aside, the
frozen database's count, since the round added and removed none. With the
frozen check's 686 resized cells the touched share is 1.11% against 3%;
the goal itself could not be evaluated, because no part that fitted in
12 GB held both checks. The routing check alone (``--only routing -j 1``)
passed 11.5 GB in one tile session of 9.6 GB and was stopped. It has no
result, and neither have power and ir, which were not started.

Flat timing of the round's database with the partition's ECO database
(``scripts/flat_timing.sh`` with the second bin's constraints, 14 minutes,
1.6 GB) read the top's netlist as the scan flush writes it, without its
physical cells, because this partial sign-off kept no netlist of its own,
and sign-off's extraction::

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup     -124.4        -38.1          30.1
    func   FF     hold        -4.9          4.1           4.3
    shift  FF     hold        -4.9          4.1           4.3
    FLAT FAIL

The worst flat setup path is the one of top_route_3 in the first bin,
``scan_in[14]`` into ``u_link3``'s first scan flop, now -124.4 ps, and the
next three are the other scan inputs of ``u_link3``. The top's own worst
path follows at -38.1 ps. The flat hold miss is the first bin's, from the
crossbar into ``u_link2``.

6 Not done
==========

Sign-off of this trial is incomplete: drc, routing, power, ir, bench,
coverage, mutants, gatesim, faults and record have no result, and the
goals on the touched share and the throughput were not evaluated in a run.

A second round that sizes and buffers the remaining endpoints, repairs hold
at the partitions' inputs with the post-route stage's 28 ps and repairs the
slew misses needs the router, and was not run within the trial's 12 GB.
Its repair was tried in a session of SS alone on round 1's database,
without writing it. After one resize and two pin swaps the resizer
estimated every endpoint but ``scan_out[14]`` above -17.5 ps, and then
stopped on a global route that
reaches one of the two pins of a head queue register's net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_datapath.g_port\[1\].u_queue.front_vl_select\[3\]$_DFFE_PP_/QN' and net '_05764_' at grid (190665, 181545): found route to 1 pins, expected 2

It stopped the same way without buffering (``-skip_buffering``), and on
the copy of top_route_3 itself, so the global routes that the top's
database holds must be rebuilt, or the round must estimate its nets from
placement, before such a round can run. That was not tried. The trial wrote no views of the round's database
(``make top-eco-views``). The top's scan flush on it failed for want of the
flow's chain record, which the copy of top_route_3 does not hold::

    FAIL scan gyre_ltx: no recorded length for chain 16 in build/*/reports/scan_chains.txt

The partition's flush on its ECO database passed, and so did the SLVT,
SRAM and credit return targets on both ECO databases
(``make targets CHECK_SUFFIX=_eco``). The credit return target failed as it
should on a copy of the round's database with two more register stages.

7 Rounds on the frozen base of run signoff_1
============================================

The top of run signoff_1 (runs/signoff_1.rst), built with the flow of commit
``7123b2a``, is the second bin's frozen base. Its first-bin sign-off passes
setup (+1.7 ps at SS) and hold (+1.8 ps at FF) and misses only 8 slew pins.
Round 1 (``eco/gyre_ltx/round1.tcl`` of commit ``f90351b``) ran on it with
8 threads in 825 s, as ``make top-eco-round1`` in the release folder::

    # round1 before at 941.2 ps (SS): setup WNS -37.5 ps TNS -4937.8 ps, hold WNS 17.6 ps TNS 0.0 ps, 8 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 161.7 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    round1: 920 clock nets held, 9574 cells on them
    round1: 1 swaps to another outline undone
    round1: 523 instances touched, 0 nets rerouted
    round1: every wire kept, no routing
    # round1 after at 941.2 ps (SS): setup WNS -20.2 ps TNS -90.4 ps, hold WNS 17.6 ps TNS 0.0 ps, 8 slew, 0 capacitance
    # round1 after at 941.2 ps (FF): setup WNS 161.7 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps, 0 slew, 0 capacitance

A first run of the round at commit ``c1f99a7`` had also swapped a hold
cell, whose flavours differ in outline, and so sent the detailed router
over the whole top for that cell's 2 nets; it was stopped in that route,
and commit ``f90351b`` undoes such swaps.

The worst path after the round is no longer a register path but
``scan_in[13]`` into partition 3's scan input in functional mode, timed
against the specification's input budget of 425 ps: the input buffer and
three BUFx6f repeaters that the placement stage put on the way take
269 ps from the port to the partition's pin::

                      425.0  887.4 v input external delay
     1    3.6   23.7    9.0  896.4 v scan_in[13] (in)
     1    5.4   27.4   30.0  926.4 v input1554/Y (BUFx2_ASAP7_75t_SL)
     1   19.6   26.9   27.2  953.6 v place14735/Y (BUFx6f_ASAP7_75t_SL)
     1   25.4   37.0   73.2 1026.8 v place14734/Y (BUFx6f_ASAP7_75t_SL)
     1   31.4   55.9   97.9 1124.6 v place14733/Y (BUFx6f_ASAP7_75t_SL)
               108.0   31.6 1156.3 v u_link3/scan_in[1] (gyre_link)
                             -20.2   slack (VIOLATED)

then ``u_datapath.sweep_busy`` into the allocator's order registers at
-14.9 and -12.3 ps. Rounds 2 (sizes at SS, ``-setup_margin 5``, with the
router) and 3 (hold at FF alone) are written and were not run; sizing can
take the register paths, but the scan input path needs its repeaters
placed along the route, which no round of sizes reaches.

7.1 Sign-off of round 1
-----------------------

``signoff run signoff/gyre_ltx_eco.toml -D build=build/gyre_ltx_eco/round1
--out build/signoff/gyre_ltx_eco_round1 -j 6`` on round 1's database and
GDS (not the level's ECO result, which ``make top-eco-final`` copies from
the last round, so this is a run of one round, not a sign-off of the
second bin)::

    fail setup/func/SS: -0.019138 ns (at least 0), scan_in[13] to u_link3/scan_in[1]; 11 of 19445 endpoints miss, by 0.08474 ns in all
    fail slew/func/SS: 8 pins over; worst input1128/A 0.3389 ns (at most 0.32), hold24203/Y 0.338 ns (at most 0.32)
    error credit_extra_stages: the command fails without the fault: make: *** [Makefile:106: targets] Error 1
    error run: runs/signoff.csv has no row for gyre_ltx_eco: run once with --record, and commit it
    SIGNOFF FAIL gyre_ltx_eco (not signed off): 28 passed; failed: slack, electrical, faults, record; not applicable: antenna, rebuilt

The frozen check passed (logic, pins, pin order, outline and clock tree of
the base), and so did equivalence, the goals, the bench and the rest.
``eco_touched_pct`` is 0.853% (523 cells), hold +1.8 ps at FF as on the base.
The slew failure is the base's 8 pins (runs/signoff_1.rst, section 4.3).
The faults check's clean run of ``credit_extra_stages`` failed because
that fault reads ``build/gyre_ltx_eco/7_final.odb``, the level's ECO result,
which no run had yet made (``FAIL credit_return could not run:
build/gyre_ltx_eco/7_final.odb does not exist``); the record check fails
until a run of this configuration writes its rows with ``--record``.

==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======
Database            Judged    Setup SS   TNS SS      Setup SS   Hold FF  Hold FF  Touched   Touched   SLVT
                    by        func (ps)  func (ps)   shift      func     shift    in the    in all    share
                                                     (ps)       (ps)     (ps)     round
==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======
signoff_1 base      round     -37.5      -4,937.8    n/a        +2.8     n/a      n/a       0         9.3%
signoff_1 round1    round     -20.2      -90.4       n/a        +2.8     n/a      523       523       n/r
signoff_1 round1    sign-off  -19.1      -84.7       +4,685.9   +1.8     +1.8     523       523       n/r
==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======

``n/r``: not read in this run; the base's SLVT share is that of
``make targets`` on the base (5,723 of 61,301 cells). The round's own
judging sessions time the flow's constraints with the test controls free;
sign-off times each mode apart.

8 Rounds on signoff_1's base with the post-route slew fix
=========================================================

The post-route stage of commit ``c4fa4b0`` rewrote signoff_1's top
(runs/signoff_1.rst, section 5): four buffers beside hold cells, no slew pin
left. ``make top-eco-handoff THREADS=8`` ran on that base in the release
folder at commit ``68af4b5``, which reads the base as it is. Round 1
(1,001 s)::

    # round1 before at 941.2 ps (SS): setup WNS -39.0 ps TNS -5200.7 ps, hold WNS 17.6 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 161.7 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    [INFO RSZ-0094] Found 428 endpoints with setup violations.
    [INFO RSZ-0051] Resized 588 instances: 0 up, 0 up match, 0 down, 588 VT
    round1: 1 swaps to another outline undone
    round1: 587 instances touched, 0 nets rerouted
    round1: every wire kept, no routing
    # round1 after at 941.2 ps (SS): setup WNS -20.2 ps TNS -90.2 ps, hold WNS 17.6 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 after at 941.2 ps (FF): setup WNS 161.7 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps, 0 slew, 0 capacitance

The round's judging sessions read the flow's constraints, with the test
controls free, so they still time ``scan_in[13]`` into partition 3's scan
input (-20.2 ps), which sign-off's functional mode now sets false (commit
``ea84b0d``; the specification, section 4.3). Round 2 then sized 114 cells
at SS (68 up, 65 flavour swaps; 164 nets to route again) and was killed by
the kernel's out-of-memory handler 14 minutes into its detailed route
(``Out of memory: Killed process 29199 (openroad.bin)``, 26.6 GB), while the
first bin's sign-off of the same base ran beside it with its DRC jobs and a
held detailed route of run signoff_2 kept 2.2 GB. So round 2 has no result;
the detailed route of run signoff_2 took the memory after it, and the
rounds were not run again in this session.

==================  ========  =========  ==========  =======  ========  ========
Database            Judged    Setup SS   TNS SS      Hold FF  Touched   Touched
                    by        func (ps)  func (ps)   func     in the    in all
                                                     (ps)     round
==================  ========  =========  ==========  =======  ========  ========
base (c4fa4b0)      round     -39.0      -5,200.7    +2.8     n/a       0
round1              round     -20.2      -90.2       +2.8     587       587
round2              (killed)  n/r        n/r         n/r      114       n/r
==================  ========  =========  ==========  =======  ========  ========

Commit ``068b90c`` has the top's setup rounds judged and edited under
sign-off's functional constraints, with the test controls held at 0
(``ECO_ROUND_MODE_round1`` and ``_round2`` = ``func``); round 3 keeps the
flow's, with them free, so that shift paths get hold too. A judging session
of round 1's database under them (``ECO_STEP=judge`` at SS, by hand, its
report in a scratch folder)::

    # round2 before at 941.2 ps (SS): setup WNS -15.1 ps TNS -55.2 ps, hold WNS 17.6 ps TNS 0.0 ps, 0 slew, 0 capacitance

with 9 endpoints short: ``u_datapath.sweep_busy`` into ``u_pick.order_q``
(-15.1 to -5.2 ps) and ``g_port[1].u_flowset.f2_pick`` (-12.6 and -1.4 ps),
and ``ing3_hdr[0]`` into three ``pin_vl_select_q`` registers of port 3
(-0.8 to -0.4 ps). That is what round 2 is left to size.

9 Round 1 on the base of run signoff_2
======================================

Run signoff_2's top (record signoff_2, section 6) is the base of these
rounds; the partition's second bin comes from the same run (SIGNOFF PASS
gyre_link_eco). ``make top-eco-round1 THREADS=3`` in the run's folder, at
commit ``5866f46``, beside the top's first-bin sign-off (1,307 s). The
round times sign-off's functional constraints at 941.2 ps, with the test
controls held at 0 (commit ``068b90c``), at SS alone for its swaps::

    # round1 before at 941.2 ps (SS): setup WNS -31.9 ps TNS -6917.8 ps, hold WNS 28.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 before at 941.2 ps (FF): setup WNS 164.5 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps, 0 slew, 0 capacitance
    [INFO RSZ-0051] Resized 489 instances: 0 up, 0 up match, 0 down, 489 VT
    round1: 489 instances touched, 0 nets rerouted
    # round1 after at 941.2 ps (SS): setup WNS -8.0 ps TNS -18.8 ps, hold WNS 28.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round1 after at 941.2 ps (FF): setup WNS 164.5 ps TNS 0.0 ps, hold WNS 7.0 ps TNS 0.0 ps, 0 slew, 0 capacitance

Worst endpoints before the round: ``u_link3`` into
``u_alloc.occupancy_q[154]`` (-31.9 ps) and
``g_port[2].u_queue.entry_length[2]`` into ``u_alloc.credit_q[24]`` and
``[22]`` (-31.4 and -30.6 ps). After it, five endpoints are short:
``u_datapath.sweep_busy`` into ``u_pick.order_q[38]``, ``[41]``, ``[49]``
and ``[29]`` (-8.0, -7.3, -1.7, -1.6 ps) and
``g_port[0].u_queue.front_vl_select[6]`` into ``u_alloc.credit_q[258]``
(-0.2 ps), the same loop that was left after round 1 on signoff_1's base.
The SLVT share of the top's cells rises from 9.2% to 10.0%
(``round1_cells.txt``). The 489 swaps are 0.8% of the level's 61,468
instances.

==================  ========  =========  ==========  =======  ========  ========
Database            Judged    Setup SS   TNS SS      Hold FF  Touched   Touched
                    by        func (ps)  func (ps)   func     in the    in all
                                                     (ps)     round
==================  ========  =========  ==========  =======  ========  ========
base (signoff_2)    round     -31.9      -6,917.8    +7.0     n/a       0
round1              round     -8.0       -18.8       +7.0     489       489
==================  ========  =========  ==========  =======  ========  ========

Round 2 (sizes at SS, with routing) started once the base's sign-off had
ended, since its detailed route takes about 30 GB, which does not fit
beside that sign-off (``make top-eco-round2 THREADS=7``)::

    # round2 before at 941.2 ps (SS): setup WNS -8.0 ps TNS -18.8 ps, hold WNS 28.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
    [INFO RSZ-0051] Resized 157 instances: 55 up, 0 up match, 0 down, 102 VT
    round2: 148 instances touched, 159 nets rerouted

It was in its detailed route when the session ended, so it had no result
then; section 10 gives the round as it ran again from its start.

10 Rounds 2 to 4 on the base of run signoff_2
=============================================

``make top-eco-rounds THREADS=8`` in the run's folder at commit
``aa20d68`` (round 1 up to date) ran round 2 again from its start, with
nothing beside it but the partition's release run, in 4,320 s. The
resizer's estimate met the period, but not its margin of 5 ps::

    # round2 before at 941.2 ps (SS): setup WNS -8.0 ps TNS -18.8 ps, hold WNS 28.8 ps TNS 0.0 ps, 0 slew, 0 capacitance
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -7.989 |   -15426.6 |      -18.8 |    110 | u_datapath.u_pick.order_q\[38\]$_DFFE_PP_/D
      final |       0 |     157 |        0 |      0 |     0 |    +0.0% |    4.499 |   -15418.4 |        0.0 |      1 | u_datapath.u_crossbar.xb_data\[810\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 157 instances: 55 up, 0 up match, 0 down, 102 VT
    round2: 148 instances touched, 159 nets rerouted
    round2: routed in attempt 1, log build/gyre_ltx_eco/round2/logs/route_1.log
    # round2 after at 941.2 ps (SS): setup WNS -3.2 ps TNS -5.9 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round2 after at 941.2 ps (FF): setup WNS 168.8 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 0 slew, 0 capacitance

Of the 148 instances, 54 were resized and 94 swapped to a faster flavour
(``touched.txt``). The detailed route took 55 minutes, most of them
before its first pass over the 159 nets; it left 17 violations after its
third pass, 5 after the fourth and fifth and none after the sixth, at a
peak of 26.6 GB. Once extracted, the rerouted wires cost 7.7 ps against
the estimate. Three endpoints then missed at SS: ``window_low[11]`` of the
datapath from ``u_regs.idle_gap[3]`` (-3.2 ps), whose path ran through
14 LVT and RVT gates that round 1 had left because the path met the period
then, and ``order_q[38]`` and ``[41]`` from ``sweep_busy`` (-1.7 and
-1.0 ps)::

    u_regs.idle_gap[3]$_SDFFCE_PN0N_/QN (SDFHx1_ASAP7_75t_L)   563.4
    place12452/Y (BUFx10_ASAP7_75t_L)                            796.0   32.0 fF
    _46470_/Y (NAND2x2_ASAP7_75t_L)                              900.4   104.4 ps with the BUFx10's wire
    ...
    u_datapath.window_low[11]$_DFF_P_/D                         1356.9   required 1353.7, slack -3.2

Round 3 (``eco/gyre_ltx/round3.tcl``, commit ``e93672b``) is a second
round of flavour swaps, at SS under sign-off's functional constraints,
with a margin of 10 ps: a swap keeps the cell's outline and wires, so the
estimate is what the extraction gives, and the margin is for the paths
that cross into the partitions, which flat timing of run signoff_2 read
4.7 ps worse than the top alone. The round holds beforehand every cell
whose faster flavour has another outline (none here), in place of round
1's undoing after the repair. 670 s::

    round3: 0 cells held whose flavours differ in outline
    [INFO RSZ-0094] Found 95 endpoints with setup violations.
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.196 |   -15425.4 |       -5.9 |     95 | u_datapath.window_low\[11\]$_DFF_P_/D
      final |       0 |     178 |        0 |      0 |     0 |    +0.0% |    3.728 |   -15420.5 |        0.0 |      7 | u_datapath.u_pick.order_q\[38\]$_DFFE_PP_/D
    round3: 178 instances touched, 0 nets rerouted
    round3: every wire kept, no routing
    # round3 after at 941.2 ps (SS): setup WNS 3.7 ps TNS 0.0 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance
    # round3 after at 941.2 ps (FF): setup WNS 168.8 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 0 slew, 0 capacitance

Seven endpoints stay within the margin, all of them ``u_pick.order_q``
bits reached from ``sweep_busy`` (+3.7 to +9.9 ps), on paths whose gates
are all SLVT now, so only sizes or buffers, with another detailed route,
would take them further. The worst::

    u_datapath.sweep_busy$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_L)     564.9
    _44070_/Y (AND2x6_ASAP7_75t_SL)                   21 loads    723.5
    place12459/Y (BUFx6f_ASAP7_75t_SL)                26 loads    762.8
    _44644_/Y (INVx8_ASAP7_75t_SL)                    17 loads    824.4
    ...
    u_datapath.u_pick.order_q[38]$_DFFE_PP_/D                   1327.6   required 1331.4, slack +3.7

Round 4 (the former round 3: hold at FF alone under the flow's
constraints, with the test controls free) found hold met and touched
nothing (524 s)::

    round4: hold WNS 7.6 ps at FF before the round
    round4: 0 instances touched, 0 nets rerouted
    # round4 after at 941.2 ps (SS): setup WNS -94.5 ps TNS -97.8 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance

Its setup figure at SS is that of the flow's constraints, which time the
scan inputs into ``u_link3`` at the functional period; sign-off's
functional mode sets those paths false and its shift mode times them at
10 ns.

==================  ========  =========  ==========  =======  ========  ========  ======
Database            Judged    Setup SS   TNS SS      Hold FF  Touched   Touched   SLVT
                    by        func (ps)  func (ps)   func     in the    in all    share
                                                     (ps)     round
==================  ========  =========  ==========  =======  ========  ========  ======
base (signoff_2)    round     -31.9      -6,917.8    +7.0     n/a       0         9.2%
round1              round     -8.0       -18.8       +7.0     489       489       10.0%
round2              round     -3.2       -5.9        +7.6     148       637       10.1%
round3              round     +3.7       0           +7.6     178       815       10.4%
round4              round     n/a        n/a         +7.6     0         815       10.4%
==================  ========  =========  ==========  =======  ========  ========  ======

Touched in all adds the rounds' counts; the frozen check of sign-off
counts each instance once against the base. The SLVT shares are those of
each round's cell report (round4: 6,407 of 61,468 cells). Round 4's setup
is not given, since its session times the flow's constraints.

11 Sign-off of the second bin on signoff_2's base
=================================================

``make top-eco-handoff THREADS=8`` copied round 4's database to
``build/gyre_ltx_eco`` and wrote its views, each corner in a session of its
own (611 s). ``signoff run signoff/gyre_ltx_eco.toml -j 10 --record`` on
it, in the run's folder at commit ``e93672b`` (5,600 s)::

    PASS  frozen       5 of 5 items passed, 689 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  slack        42 of 42 items passed, 1834 s
    PASS  clocks       16 of 16 items passed, 4679 s
    PASS  drc          3 of 3 items passed, 4350 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 65 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=312.74 period_ns=0.9412 setup_slack_ns=0.003728 hold_slack_ns=0.007572 timed_endpoints=41468 exceptions=13 excepted_endpoints=32 max_delays_ns=12.824 eco_touched_pct=1.3226
    SIGNOFF PASS gyre_ltx_eco: 31 passed; not applicable: antenna, rebuilt, record

The frozen check found no change to the base's logic, pins, pin order,
outline or clock tree, and the touched share is 1.32% of the frozen
database's instances (813, where the rounds' counts add up to 815, so two
instances were touched in two rounds), against the goal of 3%. Equivalence with the frozen
synthesized netlist passed. The levels check read the partition's
second-bin run (``build/signoff/gyre_link_eco``, SIGNOFF PASS in run
signoff_2). By mode, from the report's ``slack`` items:

=====  ===========================  ===========  =========================================
Mode   Setup at SS (ps)             Hold at FF   Worst setup path
                                    (ps)
=====  ===========================  ===========  =========================================
func   +3.7, TNS 0                  +7.6         ``u_datapath.sweep_busy`` to
                                                 ``u_pick.order_q[38]``, as round 3
shift  +4,593.8, TNS 0              +7.6         ``scan_lockup_0_0/Q`` to port 0's
                                                 ``pin_hdr_q[9]`` scan input
=====  ===========================  ===========  =========================================

Other figures of the run: port skew 35.8 ps at SS against 47.1 ps (5% of
941.2 ps), clock slew 47.1 ps at TT against 60 ps, no slew or capacitance
pin over its limit (worst slew 314.6 ps at ``input1103/A`` against
320 ps), static drop 0.84% on VDD and 0.81% on VSS against 2%, DRC clean on
194 of 968 windows (377,076 markers in 17 rules that stock blocks break
too, not judged), LVS by tracing metal and vias to the pins (the kit has no
LVS deck), bench throughput 1,088.2 Gb/s at 941.2 ps, and the three faults
(``ir_drop_over``, ``credit_extra_stages``, ``xsim_scheduler_reset``)
each failing their command as they should. The picture is that of the
second-bin database (``make -f flow/level.mk DESIGN=gyre_ltx
BUILD_DIR=build/gyre_ltx_eco image IMAGE_RESOLUTION=0.4``); the rounds moved no cell and resized 54 in place,
so at this scale it matches the base's.

.. image:: pictures/signoff_2_eco_top.png

The table of section 10 with sign-off's row added:

==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======
Database            Judged    Setup SS   TNS SS      Setup SS   Hold FF  Hold FF  Touched   Touched   SLVT
                    by        func (ps)  func (ps)   shift      func     shift    in the    in all    share
                                                     (ps)       (ps)     (ps)     round
==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======
base (signoff_2)    round     -31.9      -6,917.8    n/a        +7.0     n/a      n/a       0         9.2%
round1              round     -8.0       -18.8       n/a        +7.0     n/a      489       489       10.0%
round2              round     -3.2       -5.9        n/a        +7.6     n/a      148       637       10.1%
round3              round     +3.7       0           n/a        +7.6     n/a      178       815       10.4%
round4              round     n/a        n/a         n/a        +7.6     n/a      0         815       10.4%
round4 (result)     sign-off  +3.7       0           +4,593.8   +7.6     +7.6     0         813       10.4%
==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======

The last row's touched count is the frozen check's, each instance once.

12 Own scripts on round 4's result, and round 5
===============================================

The project's own scripts ran on the second-bin databases of both levels
after that sign-off (``make scan-sim CHECK_SUFFIX=_eco``, ``make targets
CHECK_SUFFIX=_eco`` and ``scripts/flat_timing.sh`` with the second bin's
constraints and both levels' sign-off results). The scan flush and the
targets passed::

    PASS scan: 4 of 4 chains flushed over 975 cycles
    PASS scan gyre_link: netlist of build/gyre_link_eco/7_final.odb
    PASS scan: 20 of 20 chains flushed over 2666 cycles
    PASS scan gyre_ltx: netlist of build/gyre_ltx_eco/7_final.odb
    PASS slvt_gyre_ltx          10.4% SLVT, 6407 of 61454 cells (at most 25%)
    PASS clocks_hierarchy_SS    mean insertion (ps) top_flops 483, ... group means within 47.1 ps of the top's flops
    PASS ir_drop_total          0.48% + 0.84% = 1.32% of the supply, partition and top (at most 3.0%)
    TARGETS PASS (7_final databases)

Flat timing failed in functional mode at SS::

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup       -4.6          3.7          29.9
    func   FF     hold         7.6          7.6           5.6
    shift  FF     hold         7.6          7.6           5.6
    FLAT FAIL

The failing path runs from ``u_link3``'s register
``u_xb_input.flit_data[248]``, the last flop of the partition's scan chain
on ``scan_out[2]``, to the block's port ``scan_out[14]``, in functional
mode, where the specification's budget of 45.156% of the period applies
to the scan ports too. Sign-off of the top alone reads it at +8.2 ps
(``output setup`` slack in its SS table), through the partition's timing
view; flat timing reads the partition's own netlist and extraction, and
the view's clock-to-output there is about 13 ps early. The top's part of
the path is five buffers from partition 3 to the west edge, four of them
LVT::

    u_link3/u_xb_input.flit_data[248]$_DFF_P_/QN   570.9
    u_link3/output1482/Y (BUFx2_ASAP7_75t_L)      627.0   (inside the partition)
    place14110/Y (BUFx6f_ASAP7_75t_L)              665.9
    place14109/Y (BUFx3_ASAP7_75t_SL)              752.1
    place14108/Y (BUFx3_ASAP7_75t_L)               829.1
    output2845/Y (BUFx2_ASAP7_75t_L)               927.6
    output16306/Y (BUFx2_ASAP7_75t_L)              965.8   required 961.2, slack -4.6

The next flat endpoint is ``scan_out[15]`` from the same partition
(+5.2 ps). The script's worst paths through each partition's ``cr_``
outputs into the allocator read +7.1 ps (``u_link2``), +8.1, +12.1 and
+20.1 ps, and those through the ``xb_`` inputs +96.8 ps or more.

Round 5 (``eco/gyre_ltx/round5.tcl``, commits ``d5d6208`` and
``1ea2dfc``) gives the SLVT flavour of the same outline to every top cell,
clock cells aside, on a path from a partition's scan output to a port
whose slack at the top alone is under 40 ps, which allows for the view's
13 ps. Its first run stopped on the timer's cell query
(``TypeError in method 'sta_to_db_inst'``); the script now finds each
instance by name in the database and stops if one is missing. Second run::

    round5: 12.9 ps to scan_out[14]
    round5: 22.4 ps to scan_out[15]
    round5: 2 paths under 40 ps, 7 cells to SLVT
    round5: 7 instances touched, 0 nets rerouted
    round5: every wire kept, no routing
    # round5 after at 941.2 ps (SS): setup WNS 3.7 ps TNS 0.0 ps, hold WNS 29.5 ps TNS 0.0 ps, 0 slew, 0 capacitance

The seven are ``output2845``, ``output2846``, ``output16306``,
``output16307``, ``place14107``, ``place14108`` and ``place14110``. A
probe session of the top alone on round 5's database
(``find_timing_paths`` through the partitions' scan outputs, by hand, not
kept) read ``scan_out[14]`` at +41.9 ps and ``scan_out[15]`` at +39.8 ps,
against +11.1 and +20.6 ps on round 4's, so the flat path should gain
about 30 ps; flat timing on the round's sign-off decides it. The round's
session reads the first path 4.7 ps better than sign-off does.

13 Sign-off of round 5's result, with the release bars
======================================================

``make top-eco-handoff THREADS=8`` at commit ``1ea2dfc`` ran round 5
(728 s) and wrote the views again from its result (844 s, beside two
sign-off runs). ``signoff run signoff/gyre_ltx_eco.toml --release -j 10``
on it (111 minutes, beside the first bin's release run of the top). The
tool refuses ``--record`` together with ``--release`` (``CI and releases
compare figures with the record; write it in a run of your own``), so
``runs/signoff.csv`` keeps the rows that section 11's run wrote, and this
run's record check compared its figures with them::

    PASS  frozen       5 of 5 items passed, 1168 s
    PASS  slack        42 of 42 items passed, 2456 s
    PASS  drc          3 of 3 items passed, 5372 s
    PASS  clocks       16 of 16 items passed, 5694 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 46 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=312.74 period_ns=0.9412 setup_slack_ns=0.003728 hold_slack_ns=0.007572 timed_endpoints=41468 exceptions=13 excepted_endpoints=32 max_delays_ns=12.824 eco_touched_pct=1.334
    SIGNOFF PASS gyre_ltx_eco: 32 passed; not applicable: antenna, rebuilt

Every figure but the touched share equals section 11's (``eco_touched_pct
| 1.334, recorded as 1.3226``): 820 instances, 1.33% of the frozen
database's. Setup +3.7 ps at SS and hold +7.6 ps at FF in both modes, port
skew 35.8 ps, clock slew 47.1 ps, static drop 0.84%, DRC clean on 194 of
968 windows, as in section 11.

The own scripts on this result, at both levels' second-bin databases and
sign-off reports (``scripts/flat_timing.sh`` with the second bin's
constraints, ``make targets CHECK_SUFFIX=_eco`` and the top's scan flush;
the partition's flush of section 12 reads a database that no round of the
top changes)::

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup        3.7          3.7          29.9
    func   SS     hold        18.4         25.0          28.2
    func   FF     hold         7.6          7.6           5.6
    shift  SS     setup     4593.8       4593.8        5170.4
    shift  FF     hold         7.6          7.6           5.6
    FLAT PASS
    PASS slvt_gyre_ltx          10.4% SLVT, 6414 of 61454 cells (at most 25%)
    PASS ir_drop_total          0.48% + 0.84% = 1.32% of the supply, partition and top (at most 3.0%)
    TARGETS PASS (7_final databases)
    PASS scan: 20 of 20 chains flushed over 2666 cycles
    PASS scan gyre_ltx: netlist of build/gyre_ltx_eco/7_final.odb

The flat figure at SS is now the top's own worst path, ``sweep_busy`` into
``u_pick.order_q[38]``; ``scan_out[14]`` and ``[15]`` are no longer among
the five worst flat endpoints, whose last reads +7.9 ps. The worst path
across the levels is ``u_link2``'s ``cr_free_vl[1]`` into the allocator's
``occupancy_q[109]`` at +7.1 ps, as after round 4. The four-state
simulation reads the synthesized netlist, which both bins share; it ran on
run signoff_2 (Run signoff_2, section 6) and not again here.

==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======
Database            Judged    Setup SS   TNS SS      Setup SS   Hold FF  Hold FF  Touched   Touched   SLVT
                    by        func (ps)  func (ps)   shift      func     shift    in the    in all    share
                                                     (ps)       (ps)     (ps)     round
==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======
round4 (result)     sign-off  +3.7       0           +4,593.8   +7.6     +7.6     0         813       10.4%
round5              round     +3.7       0           n/a        +7.6     n/a      7         820       10.4%
round5 (result)     sign-off  +3.7       0           +4,593.8   +7.6     +7.6     7         820       10.4%
==================  ========  =========  ==========  =========  =======  =======  ========  ========  ======

The round's SLVT share is that of its cell report (6,414 of 61,468 cells);
the targets script counts 6,414 of 61,454, taps and fill aside.
