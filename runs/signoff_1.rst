=======================================
Run signoff_1: make signoff from empty
=======================================

1 Setup
=======

``make signoff RECORD=--record`` started at 03:15 on a clean clone of commit
``e7d87cd`` with an empty build folder, ``THREADS=8`` and ``SIGNOFF_JOBS=6``.
Its steps run in the order of ``scripts/signoff.sh``: the partition's flow
and sign-off, the partition's ECO and its sign-off, the top's flow and
sign-off, the own scripts and flat timing. Stages are content-hashed, so a
later ``make signoff`` in the same folder goes on from the first stage whose
inputs changed. This record holds what had run when it was written.

2 Partition
===========

The partition was built from RTL to its views in 48 minutes (stage times in
seconds: synth 34, floorplan 26, gpl 37, place 22, cts 68, grt 154, route
2,178, eco 133, final 70, views 125), with the port budgets of the
specification's section 7.4. Sign-off of the base at 980 ps::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The timing figures of that run, by mode and corner:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +66.2       +28.2
func   TT      +155.1      +13.8
func   FF      +202.2      +5.6
shift  SS      +5,170.4    +28.2
shift  TT      +5,266.1    +13.8
shift  FF      +5,320.9    +5.6
=====  ======  ==========  =========

Static IR drop 0.47% (3.27 mV); 13,749 placed cells; 102,302 um of wire;
62.7 mW. The ECO's first round then judged the new base at 941.2 ps with
setup +29.9 ps at SS and hold +10.3 ps at FF, which its 25 ps setup margin
leaves as they are (0 instances touched). It still routed the unchanged
database again (1,482 s), which a round with nothing to change need not
do. Sign-off of the second bin::

    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +29.9 ps (func, SS), hold +5.6 ps (func, FF) and
``eco_touched_pct`` 0. The goal's formula divides by 13,655, the placed cells
of link_route_4's database; this base has 13,749, so the constant is stale
(it changes nothing at 0 cells touched). The partition's rows of
``runs/signoff.csv`` come from this run.

3 Top
=====

The top's flow reached detailed routing (stage times in seconds: synth 164,
floorplan 323, gpl 533, place 108, cts 1,431, grt 1,556). Judged by its
stages at 980.4 ps:

=====================  ============  ===========  ============  ===========
Stage                  Setup SS      Hold SS      Setup FF      Hold FF
                        (ps)          (ps)         (ps)          (ps)
=====================  ============  ===========  ============  ===========
After tree repair      -40.0         +20.2        +168.9        -16.6
After route repair     -96.0         +20.5        +111.5        -27.6
=====================  ============  ===========  ============  ===========

The worst path at global route is again a scan input of partition 3 fed
over an unbuffered last stretch (401.5 ps at ``u_link3/scan_in[3]``), the
class that the post-route stage's repeaters mend (run top_route_4, section
9.4); the next three misses are -33.2, -19.7 and -5.3 ps. The tree stage
clocked the partitions' registers at about 462.9 ps and the core registers
at 465.8 ps, and the gate clock pins at 426.8 ps mean.

Detailed routing was running when this record was written. The
post-route stage of commit ``e7d87cd`` has the weakness found on
top_route_4 (runs/top_route.rst, section 9.7), so during the route the
run's two post-route scripts, ``flow/scripts/eco.tcl`` and
``flow/gyre_ltx/eco.tcl``, were replaced by those of commit ``1c99a7d``
(sizes only, fanout limit, hold in the same pass). Every stage before the
post-route stage has the same inputs at both commits, so the run goes on as
one from a clean checkout of that commit's flow would; ``scripts/signoff.sh``
of ``e7d87cd`` still drives it, so it has no step for the top's ECO. A later
``make signoff`` in the same folder at a newer commit redoes only the stages
whose inputs changed. Detailed routing took 8,403 s (2 h 11 min of routing at 8 threads, peak
27.7 GB) and ended with no violation (24,177 after the first pass, then
5,742, 4,903, 425, 65, 15, 11, 11 and 0); 656,905 um of wire and 670,713
vias. The post-route stage then judged the routed database::

    eco: 6_2_route.odb at SS alone, setup -25.6 ps, hold 17.1 ps, 41 electrical violations
    eco: 6_2_route.odb at FF alone, setup 182.4 ps, hold -4.6 ps, 40 electrical violations
    eco: pass 1 repairs setup, electrical violations and hold at both corners
    eco_before at 980.4 ps (SS): setup WNS -25.6 ps TNS -435.2 ps, hold WNS -34.0 ps TNS -171.2 ps
    eco: 9 repeaters on 3 nets into the partitions

The two-corner repair session reads hold at SS at -34.0 ps where SS alone
reads +17.1 ps, the axi_clk pessimism of two loaded corners that the stage's
own comment names. Since commit ``1c99a7d`` hold is repaired in that
session, so this pass repairs hold that sign-off does not see; the cost in
buffers is in the stage's log. That is a weakness of the change, found
here. The top's sign-off, the own scripts and flat timing of this run have
not run.

4 The run goes on: partition again, top post-route stage
=========================================================

4.1 How the run went on
-----------------------

The post-route stage of ``e7d87cd`` was stopped during its first repair
session. At 09:03 the release folder's checkout was moved to commit
``e3e5e53`` (the post-route stage keeps the wires of flavour swaps), and
``make signoff THREADS=8 SIGNOFF_JOBS=6 RECORD=--record`` was started
again in the same folder, beside a separate ``make top-handoff THREADS=8``
that ran the top's post-route stage, final stage and views. So that the
two never run the same stage at once, the ``signoff.sh`` process of the
``make signoff`` was held (SIGSTOP) before its top step and let go
(SIGCONT) once ``make top-handoff`` had ended; its top step then finds the
top's stages up to date. Every stage before the top's post-route stage was
found up to date (their inputs are the same at every later commit named
here); the partition's post-route stage ran again, since its script
changed, judged nothing to repair and wrote the same database, so the
partition's final stage and views stayed up to date. The partition was
signed off again::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The partition's ECO round then stopped at once on ``[ERROR STA-0482]
define_corners must be called before read_liberty``: the round script
sourced the post-route script whole for its shared procedures, and with it
``common.tcl`` a second time. Commit ``47c126b`` takes only the named
procedures. The ``make signoff`` was stopped; at that commit a separate
``make link-eco-handoff THREADS=8`` ran the round in 184 s (0 instances
touched, every wire kept, no routing; judged at 941.2 ps +29.9 ps setup at
SS and +10.3 ps hold at FF) and its views, and the ``make signoff``,
started again, found them up to date, signed off the partition a third time
with the same verdict, and then its second bin::

    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its wire length (102,302 um) is now the frozen base's, where the round of
section 2, which routed the unchanged database again, had 102,314 um.

4.2 Top post-route stage, first attempt (commit e3e5e53)
--------------------------------------------------------

The stage judged the routed top at each corner alone, then repaired at
both corners::

    eco: 6_2_route.odb at SS alone, setup -25.6 ps, hold 17.1 ps, 41 electrical violations
    eco: 6_2_route.odb at FF alone, setup 182.4 ps, hold -4.6 ps, 40 electrical violations
    eco: 9 repeaters on 3 nets into the partitions
    [INFO RSZ-0035] Found 3 fanout violations.
    [INFO RSZ-0038] Inserted 3 buffers in 7 nets.
    [INFO RSZ-0051] Resized 231 instances: 64 up, 0 up match, 0 down, 167 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 239 instances new, resized, swapped or moved (153 flavour swaps keep their wires); 240 nets rerouted

Keeping the swaps' wires cut the rerouted nets from 948 (top_route_4) to
240, and the detailed route took about 65 minutes (2,595 violations after
its first iteration, none at the end). Judged again::

    eco: 6_3_eco_pass1.odb at SS alone, setup -63.7 ps, hold 17.6 ps, 269 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 183.2 ps, hold 2.8 ps, 40 electrical violations

Setup at SS was 38 ps worse than before the pass. The worst path runs
through a buffer that the fanout limit of 100 loads had made
``repair_design`` insert::

   100   66.3  436.0  156.3  836.3 ^ fanout28536/Y (BUFx2_ASAP7_75t_L)
     1    0.6   26.5  160.4  996.7 ^ _57073_/Y (AND2x2_ASAP7_75t_R)
                             -63.7   slack (VIOLATED)

The repair session reads the extraction and no estimate, so the new net
had no wire when the buffer was chosen (EST-0027), and its setup repair
started from -61.4 ps where the judging session read -25.6 ps. The 269
slew pins at SS lie on such nets. The stage was stopped in its second pass.

Commit ``e8b5e05`` drops the fanout limit and replaces ``repair_design`` in
that session by sizing up, a step at a time, the driver of each net over a
slew or capacitance limit to a stronger cell of the same function and
flavour; the net keeps its extracted wire, so the session's timing stays
that of the extraction. Tried on the routed top at SS alone, it left 10 of
41 slew pins: two partition scan inputs, which the level's repeaters take,
and four nets from hold buffers (HB2xp67, the strongest hold cell) into
input buffers, which it reports and leaves (up to 339 ps against 320 ps).
Commit ``7123b2a`` only moves two lookups into procedures.

4.3 Top post-route stage, second attempt (commit 7123b2a)
---------------------------------------------------------

Run again from the routed database with 8 threads (4,852 s in all)::

    eco: 6_2_route.odb at SS alone, setup -25.6 ps, hold 17.1 ps, 41 electrical violations
    eco: 6_2_route.odb at FF alone, setup 182.4 ps, hold -4.6 ps, 40 electrical violations
    eco: pass 1 repairs setup, electrical violations and hold at both corners
    eco: 9 repeaters on 3 nets into the partitions
    eco: 3 drivers sized up for slew and capacitance
    [INFO RSZ-0051] Resized 229 instances: 62 up, 0 up match, 0 down, 167 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 235 instances new, resized, swapped or moved (156 flavour swaps keep their wires); 226 nets rerouted

The setup repair now started from -25.6 ps, as the judging session read,
and estimated +10.7 ps. The hold repair found 13 endpoints in the
two-corner session, from -34.0 ps at the scan input of
``g_port[0].u_ingress.pin_hdr_q[9]``, where the corners alone read +17.1 ps
(SS) and -4.6 ps (FF) as their worst; it inserted 12 hold buffers and left
``u_regs.idle_gap_q[4]/SI`` at -10.8 ps there (RSZ-0064). Which of the 12
sign-off needs was not worked out; that is the weakness listed as
``flow_eco_hold``. Detailed routing took 56 min 20 s
(2,401 violations after the first iteration, then 408, 235, 23, 2, 1, 1
and 0; peak 30.7 GB). Judged again::

    eco: 6_3_eco_pass1.odb at SS alone, setup 1.7 ps, hold 17.6 ps, 8 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 183.2 ps, hold 2.8 ps, 0 electrical violations
    eco: electrical violation left on net24198, driven by HB2xp67_ASAP7_75t_R
    eco: 0 drivers sized up for slew and capacitance
    eco: pass 2 changed nothing, 6_3_eco_pass1.odb passes as it is

======================  ============  ===========  ============  ===========  =========
Database                Setup SS      Hold SS      Setup FF      Hold FF      Slew pins
                        (ps)          (ps)         (ps)          (ps)         SS / FF
======================  ============  ===========  ============  ===========  =========
Routed                  -25.6         +17.1        +182.4        -4.6         41 / 40
First attempt, pass 1   -63.7         +17.6        +183.2        +2.8         269 / 40
Second attempt, pass 1  +1.7          +17.6        +183.2        +2.8         8 / 0
======================  ============  ===========  ============  ===========  =========

The worst setup path is still ``u_datapath.sweep_busy`` into
``g_port[0].u_flowset.f2_pick[0]``. The 8 slew pins at SS are the four nets
from hold buffers at input ports into their input buffers (worst
``input1128/A``, 338.9 ps against 320 ps): the input buffers lie far from
their ports, and the hold buffer, placed near the port, drives the long
wire. No stronger hold cell exists, so the stage leaves them.

4.4 Top sign-off at 980.4 ps
----------------------------

The final stage streamed the GDS and the views stage wrote the top's views
(432 s). ``make signoff``'s top step (``signoff run signoff/gyre_ltx.toml
-j 6 --record``, 5,460 s with its DRC the longest) read::

    SIGNOFF FAIL gyre_ltx (not signed off): 26 passed; failed: ir, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, record

``ir``, ``slack`` and ``clocks`` failed only on rows of ``signoff/pending``
that nothing fails under any more::

    fail pending/setup/func/SS: nothing fails under the pending row gyre_ltx:slack:setup/func/SS: remove the row
    fail pending/port_skew/func/SS/clk: nothing fails under the pending row gyre_ltx:clocks:port_skew/func/SS/clk: remove the row
    fail pending/slew/func/TT: nothing fails under the pending row gyre_ltx:clocks:slew/func/TT: remove the row
    fail pending/drop/VSS: nothing fails under the pending row gyre_ltx:ir:drop/VSS: remove the row

(and the same for ``slew/shift/TT`` and ``drop/VDD``); those rows were
removed. The one open check::

    fail slew/func/SS: 8 pins over; worst input1128/A 0.3389 ns (at most 0.32), hold24203/Y 0.338 ns (at most 0.32)
    fail slew/shift/SS: 8 pins over; ...

DRC passed on the 194 of 968 windows that the tool drew (377,214 markers
in 15 rules that stock blocks break too, not judged; top_route_3 had
92,070 such markers, and the cause of the rise was not looked into), LVS passed (metal and
vias traced to pins; the kit has no LVS deck), and equivalence, bench,
coverage, mutants, gate simulation, crossings, power and faults passed.
Timing by mode and corner (worst slack over every path group of the
run's reports):

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +1.7        +11.6
func   TT      +118.9      +10.6
func   FF      +182.8      +1.8
shift  SS      +4,685.9    +11.6
shift  TT      +4,791.8    +10.6
shift  FF      +4,854.6    +1.8
=====  ======  ==========  =========

Static IR drop 0.82% on VDD and 0.79% on VSS (5.76 mV and 5.50 mV);
657,095 um of wire; 304.8 mW; 41,484 timed endpoints. The top's rows of
``runs/signoff.csv`` come from this run (its ``--record``), with the
partition's rows from section 4.1.

4.5 Own scripts and flat timing on the first bin
------------------------------------------------

With ``make signoff``'s script still held after its top step, the own
scripts and flat timing of its later steps were run by hand in the same
folder on the final databases (``make scan-sim``, ``make xsim``,
``make targets``, ``THREADS=4 bash scripts/flat_timing.sh``)::

    PASS scan gyre_link: netlist of build/gyre_link/7_final.odb
    PASS scan gyre_ltx: netlist of build/gyre_ltx/7_final.odb
    PASS xsim: 0 unknown control values in 798 cycles from cycle 2 after reset, 36 flits through
    PASS slvt_gyre_link         3.3% SLVT, 441 of 13472 cells (at most 25%)
    PASS slvt_gyre_ltx          9.3% SLVT, 5723 of 61301 cells (at most 25%)
    PASS srams                  4 in the top, 7 in each of 4 partitions, 32 in all
    PASS credit_return          32 paths, 4 to 4 register stages from rev*_credit to the allocator's counters (at most 5), counted in the netlists
    FAIL clocks_hierarchy_SS    mean insertion (ps) top_flops 352, top_srams 330, u_link0_flops 289, ... off the top's flops by more than 49.0 ps: u_link0_flops -63.0 ps, ...
    PASS clocks_hierarchy_FF    ... group means within 49.0 ps of the top's flops
    PASS ir_drop_total          0.47% + 0.82% = 1.29% of the supply, partition and top (at most 3.0%)
    TARGETS FAIL: 1 targets failed (7_final databases)

At SS the partitions' registers are clocked 63.0 ps before the top's
(every sink within 117 ps); the cause in the top's tree was not traced in
this run. Flat timing, both netlists with each copy's extraction:

=====  ======  ================  ================  ===============  ===============
Mode   Corner  Setup flat (ps)   Setup top (ps)    Hold flat (ps)   Hold top (ps)
=====  ======  ================  ================  ===============  ===============
func   SS      -60.1             +1.7              +7.0             +11.6
func   TT      +66.1             +118.9            +11.4            +10.6
func   FF      +147.9            +182.8            +3.3             +1.8
shift  SS      +4,685.9          +4,685.9          +6.8             +11.6
shift  TT      +4,791.8          +4,791.8          +12.5            +10.6
shift  FF      +4,854.3          +4,854.6          +5.5             +1.8
=====  ======  ================  ================  ===============  ===============

Hold passes flat in both modes (top_route_3: -4.9 ps at FF). Setup in
functional mode at SS misses on 5 endpoints: four from the top's scan
inputs into partition 3's chain heads, and one from partition 3's chain
tail to ``scan_out[14]`` (-2.5 ps); the worst::

     442.7  898.2 v input external delay
      13.0  911.2 v scan_in[15] (in)
      21.7  932.9 v input1556/Y (BUFx12f_ASAP7_75t_SL)
      25.8  958.7 v place14729/Y (BUFx12f_ASAP7_75t_SL)
      69.7 1028.4 v place14728/Y (BUFx16f_ASAP7_75t_SL)
     207.0 1235.4 v u_link3/hold2099/Y (HB2xp67_ASAP7_75t_R)
      31.0 1266.4 v u_link3/input849/Y (BUFx2_ASAP7_75t_L)
     108.9 1375.3 v u_link3/hold2100/Y (HB2xp67_ASAP7_75t_R)
       2.9 1378.1 v u_link3/u_credit.cr_credit[0]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
             -60.1   slack (VIOLATED)

The partition's own input hold buffers take 316 ps on the edge that the
top's route delivers, which the partition's view, one value a pin taken at
an ideal edge, cannot give the top.

4.6 Release bars on the partition
---------------------------------

``signoff run signoff/gyre_link.toml --release`` and
``signoff run signoff/gyre_link_eco.toml --release``, each with its own
``--out``, on the partition's databases of this run::

    SIGNOFF PASS gyre_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gyre_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compared their figures with ``runs/signoff.csv`` and their record
check passed; the first also passed its faults check, and the second has no
fault listed.

4.7 What this run did not do
----------------------------

``make signoff``'s script was held after its top step and ended there, so
its later steps did not run through it: the top's ECO flow and its
sign-off (``top_eco_flow``, ``top_eco_signoff``), the own scripts and flat
timing on the second bin, and the own scripts and flat timing on the first
bin as steps of the script (section 4.5 ran them by hand). Of the top's ECO,
only round 1 ran (``make top-eco-round1``, runs/top_eco.rst, section 7),
and its sign-off ran by hand on that round's database with
``-D build=build/gyre_ltx_eco/round1``. The top's sign-off was not run
again after the stale pending rows were removed, except for the checks
``slack``, ``clocks``, ``ir`` and ``electrical`` (section 4.8, if it ended
in time). No top configuration was run with ``--release``, and release 1.0
was not made.

4.8 Partial sign-off with the renewed pending list
--------------------------------------------------

``signoff run signoff/gyre_ltx.toml --only slack,clocks,ir,electrical
--out build/signoff/gyre_ltx_pending -j 4`` on the same final database,
with the stale rows removed from ``signoff/pending``, read (a partial run,
so no sign-off)::

    OPEN  electrical   11 of 13 items passed, 821 s
    PASS  slack        42 of 42 items passed, 823 s
    PASS  clocks       16 of 16 items passed, 2496 s

Its ``ir`` check was still running when this record was written.

5 The same base with the post-route slew fix
============================================

5.1 How the run went on
-----------------------

The release folder of run signoff_1 was moved to commit ``c4fa4b0`` and
``make top-handoff THREADS=8`` ran again. Every stage up to the routed
database was found up to date; the post-route stage ran again, since its
script changed, followed by the final stage and the views. The checkout was
then moved to commit ``68af4b5`` for the sign-off run and the ECO rounds
below, which read the final databases as they are and build nothing of the
first bin. The partition's databases and sign-off are those of section 4.

5.2 Post-route stage, third attempt (commit c4fa4b0)
----------------------------------------------------

The electrical repair puts a BUFx4f of the driver's flavour beside a hold
buffer that drives a net over a limit, and lets it take over the net and its
wire, since no stronger hold cell exists (section 4.3). Tried first on the
post-route database of section 4.3 at SS alone (a scratch session, no
routing): the four nets were buffered, no slew pin was left before routing,
the new cells were legalized beside their drivers, and their paths read
+280 ps setup and +54 ps hold. The stage, from the routed database
(5,881 s)::

    eco: 6_2_route.odb at SS alone, setup -25.6 ps, hold 17.1 ps, 41 electrical violations
    eco: 6_2_route.odb at FF alone, setup 182.4 ps, hold -4.6 ps, 40 electrical violations
    eco: pass 1 repairs setup, electrical violations and hold at both corners
    eco: 9 repeaters on 3 nets into the partitions
    eco: net24198 over a limit, driven by HB2xp67_ASAP7_75t_R, taken over by eco_drive_buffer_0 (BUFx4f_ASAP7_75t_R)
    eco: net20350 over a limit, driven by HB2xp67_ASAP7_75t_R, taken over by eco_drive_buffer_1 (BUFx4f_ASAP7_75t_R)
    eco: net23405 over a limit, driven by HB2xp67_ASAP7_75t_R, taken over by eco_drive_buffer_2 (BUFx4f_ASAP7_75t_R)
    eco: net22033 over a limit, driven by HB2xp67_ASAP7_75t_R, taken over by eco_drive_buffer_3 (BUFx4f_ASAP7_75t_R)
    eco: electrical violation left on net14604, driven by BUFx24_ASAP7_75t_L, the strongest
    eco: 7 drivers sized up or buffered for slew and capacitance, 4 of them buffered
    [INFO RSZ-0051] Resized 229 instances: 62 up, 0 up match, 0 down, 167 VT
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 239 instances new, resized, swapped or moved (156 flavour swaps keep their wires); 234 nets rerouted
    eco: 6_3_eco_pass1.odb at SS alone, setup 0.2 ps, hold 17.6 ps, 0 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 183.2 ps, hold 2.8 ps, 0 electrical violations
    eco: nothing left to repair, 6_3_eco_pass1.odb passes as it is

Detailed routing took 72 min (2,401 violations after the first iteration,
then 389, 274, 6, 4, 2, 2 and 0; peak 30.4 GB). The net that the repair left
over its limit (``net14604``, driven by the strongest buffer) is within it
once routed. Setup at SS came out at +0.2 ps instead of +1.7 ps; which
change of the pass moved the worst path was not traced.

=========================  ========  =======  ========  =======  =========
Database                   Setup SS  Hold SS  Setup FF  Hold FF  Slew pins
                           (ps)      (ps)     (ps)      (ps)     SS / FF
=========================  ========  =======  ========  =======  =========
Routed                     -25.6     +17.1    +182.4    -4.6     41 / 40
Section 4.3, pass 1        +1.7      +17.6    +183.2    +2.8     8 / 0
Third attempt, pass 1      +0.2      +17.6    +183.2    +2.8     0 / 0
=========================  ========  =======  ========  =======  =========

5.3 Top sign-off at 980.4 ps
----------------------------

``signoff run signoff/gyre_ltx.toml -j 4`` at commit ``68af4b5`` (without
``--record``, 7,526 s with its DRC the longest)::

    SIGNOFF FAIL gyre_ltx (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt

Both failures are of the bookkeeping, not of the layout. The run read
``signoff/pending`` with the two slew rows of section 4.4 still in it, and
nothing fails under them any more::

    fail pending/slew/func/SS: nothing fails under the pending row gyre_ltx:electrical:slew/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row gyre_ltx:electrical:slew/shift/SS: remove the row

and the record check compares the run's figures with ``runs/signoff.csv``,
which holds signoff_1's count of timing exceptions, before the functional
false path to the partitions' scan inputs (commit ``ea84b0d``)::

    fail excepted_endpoints: 32, recorded as 16 (within 0.02)
    fail exceptions: 13, recorded as 12 (within 0.02)

The rows were removed from ``signoff/pending``; the record follows from the
next run with ``--record``. Run again alone with the renewed list
(``signoff run signoff/gyre_ltx.toml --only electrical --out
build/signoff/gyre_ltx_electrical -j 4``, a partial run, so no sign-off)::

    PASS  electrical   13 of 13 items passed, 618 s

In the full run every other check passed: slack, clocks (port
skew 36.7 ps), corners, DRC (194 of 968 windows; 377,166 markers in 15
rules that stock blocks break too, not judged), LVS, IR drop, equivalence,
bench, coverage, mutants, gate simulation, crossings, power, faults and the
goals.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      +0.2        +13.7
func   TT      +122.6      +10.6
func   FF      +183.4      +1.1
shift  SS      +4,685.9    +13.7
shift  TT      +4,791.8    +10.6
shift  FF      +4,854.6    +1.1
=====  ======  ==========  =========

Static IR drop 0.82% (5.76 mV), 657,104 um of wire, 304.8 mW, 61,319
placed cells, 41,468 timed endpoints.

5.4 Own scripts and flat timing
-------------------------------

On the final databases of section 5.2, in the release folder: ``make
own-checks OWN_CHECKS="scan-sim xsim"`` and ``make targets
'CHECK_TARGETS=clocks_hierarchy_*'`` at commit ``68af4b5`` with the targets
script of commit ``fa18835``, and ``scripts/flat_timing.sh`` (2 threads)::

    PASS scan gyre_link: netlist of build/gyre_link/7_final.odb
    PASS scan gyre_ltx: netlist of build/gyre_ltx/7_final.odb
    PASS xsim: 0 unknown control values in 798 cycles from cycle 2 after reset, 36 flits through
    PASS clocks_hierarchy_SS    mean insertion (ps) top_flops 460, top_srams 435, u_link0_flops 462, u_link0_srams 491, u_link1_flops 463, ... u_link3_flops 457, u_link3_srams 486; every sink within 115 ps
    PASS clocks_hierarchy_FF    mean insertion (ps) top_flops 276, top_srams 263, u_link0_flops 285, u_link0_srams 301, ... u_link3_flops 279, u_link3_srams 296; every sink within 88 ps

The cross-level clock check of section 4.5 had read the routed databases
without their wire delay: it extracted them but never gave the timer the
result, so it read 352.4 ps for the top's registers and 89.9 ps at the
partitions' pins, where sign-off's own paths read about 476 ps at
``u_datapath.sweep_busy`` and about 170 ps at ``u_link3/clk``. Commit
``aeb18ae`` writes the extraction and reads it back, as the flow's stages
do. On section 4's databases it then read the partitions' registers 0.7 ps
after the top's at SS (top 459.7 ps, pins 190.1 to 195.8 ps, 267.2 ps inside
the partition), so the 63.0 ps miss of section 4.5 came from the missing
wires; a change of the top's tree that rested on it (commit ``6e96858``)
was reverted before any run used it (``60f4135``). A first run of the
targets script with ``CHECK_TARGETS=clocks_hierarchy`` matched no target
and still printed ``TARGETS PASS``; commit ``fa18835`` fails a selection
that runs nothing (seen to fail with ``CHECK_TARGETS=no_such_target``).

Flat timing, both netlists with each copy's extraction:

=====  ======  ===============  ==============  ===============  ==============
Mode   Corner  Setup flat (ps)  Setup top (ps)  Hold flat (ps)   Hold top (ps)
=====  ======  ===============  ==============  ===============  ==============
func   SS      -2.0             +0.2            +17.7            +13.7
func   TT      +106.4           +122.6          +18.6            +10.6
func   FF      +175.0           +183.4          +3.3             +1.1
shift  SS      +4,685.9         +4,685.9        +7.1             +13.7
shift  TT      +4,791.8         +4,791.8        +12.7            +10.6
shift  FF      +4,854.3         +4,854.6        +5.3             +1.1
=====  ======  ===============  ==============  ===============  ==============

``scripts/flat_timing.sh`` ends on ``FLAT FAIL`` for the one miss below.

In functional mode the session now sets false the paths to SI of each scan
flop whose SE pin its constant propagation reads at 0 (commit ``6c43349``:
16,020 of 16,020), and proves the top's new false path to the partitions'
scan inputs (commit ``ea84b0d``): each of the 16 pins reaches, through
buffers, inverters and hold cells only, such SI pins. With the test pins
left free (an SDC that sets ``flow_test_pins_free``, so no case analysis),
the session stops with ``no scan flop has SE held at 0 in functional
mode``. Leaving out every Liberty check without a condition instead
(``sta_cond_default_arcs_enabled 0``) was tried first and dropped, since it
also removed the D check of ``u_datapath.g_port[0].u_flowset.f2_pick[0]``
(+1.7 ps in the top alone, no path in the flat session).

The -60.1 ps of section 4.5 is gone. What misses now runs from partition
3's registers into the top::

    u_link3/u_xb_input.flit_data[248] to scan_out[14]                      -2.0 ps
    u_link3/u_credit.cr_free_vl[1] to u_alloc.occupancy_q[154] and [159]   -0.8 ps

On the flat path the partition's clock pin is reached at about 175 ps with
a 73 ps edge from the branch buffer that drives both pins of its pair over
about 50 um, and the partition's first clock buffer takes about 48 ps, where
the partition alone (a BUFx4 driving its pin) takes 36 ps; its view is
written at an ideal edge. So the flat session clocks partition 3's
registers about 17 ps later than the top does against the view. Commit
``68af4b5`` puts a buffer beside each partition clock pin; it is in run
signoff_2.
