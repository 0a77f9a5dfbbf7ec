=======================================
Run signoff_2: make signoff from empty
=======================================

1 Setup
=======

``make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=4`` started at 15:05
on a clean clone of commit ``5614128`` with an empty build folder. Since
that commit the top's flow runs beside the partition's sign-off and second
bin (``scripts/signoff.sh``). The clone was moved forward three times
before the stages that those commits change had started:

=========  ========  ===============================================  =====================================
Commit     At        What it changes                                  Stages that had run before it
=========  ========  ===============================================  =====================================
5614128    15:05     (start)                                          none
6c43349    15:17     reverts the views stage's insertion file and     partition synth to global route
                     the top tree's balance at it (6e96858); the
                     cross-level clock check and flat timing
ea84b0d    15:22     top's functional constraints: paths to the       the same
                     partitions' scan inputs are false
68af4b5    15:33     top clock tree: a buffer beside each partition   the same; the partition's detailed
                     clock pin                                        route was running
=========  ========  ===============================================  =====================================

So the partition's views and every stage of the top ran at ``68af4b5``,
and the partition's stages up to its detailed route at ``5614128``, whose
inputs to those stages are the same. Stages are content-hashed, so the run
goes on in a later session from the first stage whose inputs changed; this
record holds what had run when it was written.

2 Partition
===========

Flow in 48 min (stage times in seconds: synth 35, floorplan 28, gpl 41,
place 32, cts 93, grt 204, route 2,149, eco 106, final 65, views 107), then
both sign-off runs beside the top's flow::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The second bin: setup +29.9 ps at SS, hold +5.6 ps at FF, period 0.9412 ns,
``eco_touched_pct`` 0, bench throughput 1,088.2 Gb/s.

3 Top
=====

Stage times in seconds: synth 136, floorplan 227, gpl 431, place 78,
cts 1,642, grt 1,605. The tree stage, with a buffer beside each partition
clock pin (commit ``68af4b5``)::

    cts: partition insertion delay from its view 260.8 ps
    cts: partition clock tree of 8 buffers, trunk to (206.8, 132.5) um
    cts: core registers 425.7 ps, partitions' registers about 528.8 ps
    cts: 4 buffers ahead of the register tree, core registers now 490.7 ps, partitions' about 483.1 ps
    cts: u_link0/clk reached at 222.6 ps

(run signoff_1: 4 buffers in the partitions' tree, pins at 202 ps, 3
buffers ahead of the register tree, core registers 465.8 ps against the
partitions' 462.9 ps). Its hold repair reported 7,779 hold buffers where
signoff_1's reported 3,964, yet the level holds 61,063 cells after it
against 60,954 and grew 1.6% in area against 1.5%, so the two counts are
not of the same thing; the difference was not looked into. Global route::

    grt at 980.4 ps (SS): setup WNS -82.1 ps TNS -122.9 ps, hold WNS 20.8 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 121.6 ps TNS 0.0 ps, hold WNS -62.0 ps TNS -62.0 ps

(signoff_1: -96.0 ps and -27.6 ps). The detailed route started at 17:01 and
was held at once (SIGSTOP, at 2.2 GB) while an ECO round on signoff_1's
base needed the memory (runs/top_eco.rst, section 8); it went on at 18:08.

4 Where the run stands
======================

The detailed route ended at 19:57 (10,463 s with the 67 minutes held;
24,054 violations after the first iteration, then 5,611, 4,907, 424, 56, 5,
5 and 0). The post-route stage judged it::

    eco: 6_2_route.odb at SS alone, setup -25.1 ps, hold 29.6 ps, 52 electrical violations
    eco: 6_2_route.odb at FF alone, setup 169.6 ps, hold -6.4 ps, 53 electrical violations
    eco: pass 1 repairs setup, electrical violations and hold at both corners

(signoff_1's routed top: -25.6 ps, +17.1 ps, +182.4 ps, -4.6 ps, 41 and 40)
and was in its first pass of repair when this record was written; the
top's sign-off, ECO rounds and the own scripts had not run. Later commits
change the ECO rounds (``068b90c``, the setup rounds time sign-off's
functional constraints), the targets script (``fa18835``) and the records,
none of them a stage of the first bin's flow, so the run goes on in the
same folder from the post-route stage, with the clone moved to the newest
commit before the ECO rounds start.

5 The post-route stage's first pass, read
=========================================

The stage's first pass on the routed top was cut at the end of the session
that started it, after its own judge of the result (from the stage's log
and reports, ``eco.log``, ``eco_judge_SS_timing.rpt``,
``eco_judge_FF_timing.rpt``)::

    eco: 12 repeaters on 4 nets into the partitions
    eco: electrical violation left on net14581, driven by BUFx24_ASAP7_75t_L, the strongest
    eco: 6_3_eco_pass1.odb at SS alone, setup -43.4 ps, hold 29.6 ps, 0 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 186.4 ps, hold 2.1 ps, 25 electrical violations

Setup read worse than before the pass (-25.1 ps), yet with a total of
-43.4 ps: one endpoint. It is ``scan_in[15]`` into ``u_link3/scan_in[3]``,
whose net got three of the pass's repeaters (162 ps in all), timed at the
functional period because the flow's constraints leave the test controls
free. Sign-off's functional constraints set that path false (section 4.3
of the specification), and shift mode times it at 10 ns. The next worst
endpoint read +7.6 ps (``u_datapath.u_alloc.occupancy_q[154]``), so the
pass had repaired the functional setup misses; the second pass spent its
resizing on the scan path (-22.2 ps) and was routing when it was cut.

The 25 pins at FF are all loads of ``net14581``: a BUFx24, the strongest
buffer, drives 91 loads (crossbar selects from
``g_port[3].u_ingress.read_pointer_q[0]``) over 20 x 17 um. Its near loads
read 52 ps and its far ones 313 ps at SS and 344 ps at FF against 320 ps;
the wire's resistance, not the driver, sets the far edge, so no size-up
mends it, and the stage left it in each pass.

Commit ``5866f46`` changes the top's post-route settings
(``flow/gyre_ltx/eco.tcl``) for both:

* the paths into the partitions' scan inputs are set false for setup in
  the flow's timing, as sign-off's functional constraints have them (their
  hold checks stay);
* a net over its slew limit whose driver is already the strongest buffer
  gives its loads over half the limit to a BUFx12f of the driver's flavour
  at their centre.

Tried on the first pass's database in a session of its own (not a stage):
``net14581`` gives 65 of its 91 loads to the new buffer, and the worst
setup endpoint in the flow's constraints reads +7.6 ps. The stage then ran
again from its first pass in the same folder (the stages before it up to
date).
