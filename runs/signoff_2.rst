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

6 Post-route stage and the top's sign-off
=========================================

The run went on in the same folder at commit ``5866f46`` (``git pull``,
then ``make signoff RECORD=--record THREADS=8 SIGNOFF_JOBS=4``); every stage
of both levels up to the top's detailed route was up to date, and the
partition's two sign-off runs ran again beside the top's post-route
stage::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The post-route stage took 9,712 s in two passes. Pass 1 did what it did in
section 5 (12 repeaters, two hold-cell nets buffered, 156 cells resized,
59 hold buffers; 220 instances, 321 nets rerouted), since its size-up made
``net14581``'s driver the BUFx24 only during the pass; pass 2 then found it
the strongest and moved its far loads::

    eco: 6_3_eco_pass1.odb at SS alone, setup 7.6 ps, hold 29.6 ps, 0 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 186.4 ps, hold 2.1 ps, 25 electrical violations
    eco: net14581, driven by BUFx24_ASAP7_75t_L, gives 65 far loads to far_load_buffer_0
    eco: 1 instances new, resized, swapped or moved (0 flavour swaps keep their wires); 2 nets rerouted
    eco: 6_3_eco_pass2.odb at SS alone, setup 7.3 ps, hold 28.8 ps, 0 electrical violations
    eco: 6_3_eco_pass2.odb at FF alone, setup 186.0 ps, hold 1.8 ps, 0 electrical violations
    eco: nothing left to repair, 6_3_eco_pass2.odb passes as it is

Final and views took 237 s and 361 s. The top then holds 61,468 cells
(9.2% SLVT).

``make signoff`` runs each sign-off with ``SIGNOFF_JOBS`` jobs. With the
partition's runs done and about two hours of the session left, the make was
stopped (its shell and make only, by their ids) while the top's flow went
on, and the top's sign-off step was run by hand as the script runs it but
with 12 jobs, ``signoff run signoff/gyre_ltx.toml -j 12 --record`` (4,386 s
to its last check)::

    SIGNOFF PASS gyre_ltx: 30 passed; not applicable: frozen, antenna, rebuilt, record

So both levels sign off at 980 ps from one build from an empty folder; the
record check was not applicable because ``--record`` wrote the figures
(``runs/signoff.csv``, copied from the run's folder). The report's items:

======================================  ==================================================
Item                                    Result
======================================  ==================================================
setup/func/SS                           +7.3 ps, ``u_link3/cr_free_vl[1]`` to
                                        ``u_alloc.occupancy_q[154]``
output_setup/func/SS                    +18.4 ps, ``u_link3/scan_out[2]`` to ``scan_out[14]``
hold/func/FF (and shift/FF)             +7.0 ps, ``window_low[40]`` to
                                        ``g_port[3].u_flowset.f2_window_low[1]``
setup/shift/SS                          +4,594.6 ps
port_skew/func/SS/clk                   35.3 ps (at most 49.0), 1,333 port registers
clock slew at TT                        47.1 ps (at most 60), 8,621 pins
electrical                              13 of 13
IR drop                                 0.82% (5.76 mV)
DRC                                     0 violations on 194 of 968 windows; 377,064
                                        markers in 17 rules that stock blocks break too,
                                        not judged
LVS                                     passes (metal and vias traced to pins; no deck)
mutants                                 all 100%, control 95% (survivor 98)
coverage                                lines 99.8%, branches 99.7%
exceptions, excepted endpoints          13, 32 (signoff_1's record: 12, 16)
======================================  ==================================================

The worst setup path shows the partition clock pin's new buffer
(commit ``68af4b5``): the pin is reached at 223.8 ps with a 21.9 ps edge,
where signoff_1's branch buffers gave a 73 ps edge::

     1   10.5174    0.0216    0.0476    0.2223 ^ clkbuf_partition_7/Y (BUFx12_ASAP7_75t_L)
                    0.0219    0.0015    0.2238 ^ u_link3/clk (gyre_link)
     1   12.0707    0.0612    0.3852    0.6090 v u_link3/cr_free_vl[1] (gyre_link)
     ...
                    0.0156    0.0000    1.3360 v u_datapath.u_alloc.occupancy_q[154]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                    0.0168    0.0003    1.3923 ^ u_datapath.u_alloc.occupancy_q[154]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                             -0.0300    1.3623   clock uncertainty
                             -0.0191    1.3433   library setup time

.. image:: pictures/signoff_2_top.png
   :alt: Top level of run signoff_2, routed, with the power grid, fill and wires on M6 and above hidden

Own scripts on the routed databases, run by hand as the script runs them
(``make scan-sim xsim`` beside the sign-off, ``make targets`` after it)::

    PASS scan: 20 of 20 chains flushed over 2666 cycles
    PASS xsim: 0 unknown control values in 798 cycles from cycle 2 after reset, 36 flits through
    PASS clocks_hierarchy_SS    mean insertion (ps) top_flops 483, top_srams 460, u_link0_flops 493, ... u_link3_flops 491, u_link3_srams 520; every sink within 121 ps; group means within 49.0 ps of the top's flops
    PASS clocks_hierarchy_FF    mean insertion (ps) top_flops 291, top_srams 279, ... u_link3_srams 314; every sink within 88 ps; group means within 49.0 ps of the top's flops
    PASS ir_drop_total          0.47% + 0.82% = 1.29% of the supply, partition and top (at most 3.0%)
    TARGETS PASS (7_final databases)

7 Flat timing
=============

``THREADS=8 bash scripts/flat_timing.sh`` after the top's sign-off, by hand
as the script runs it (both levels' sign-off results of this run, each
partition copy with its own netlist and SPEF)::

    flat_timing: SI of 16020 scan flops false in functional mode (SE at 0), 0 keep their SI checks
    flat_timing: 16 partition scan inputs reach only SI pins with SE at 0 (16 pins)

    mode   corner check    flat_ps  gyre_ltx_ps  gyre_link_ps
    func   SS     setup        2.6          7.3          66.2
    func   SS     hold        18.0         24.2          28.2
    func   TT     setup      115.9        123.7         155.1
    func   TT     hold        15.6         16.0          13.8
    func   FF     setup      183.3        185.4         202.2
    func   FF     hold         7.0          7.0           5.6
    shift  SS     setup     4594.6       4594.6        5170.4
    shift  SS     hold        15.7         24.2          28.2
    shift  TT     setup     4734.5       4734.5        5266.1
    shift  TT     hold        15.6         16.0          13.8
    shift  FF     setup     4812.9       4813.1        5320.9
    shift  FF     hold         7.0          7.0           5.6
    FLAT PASS

The worst flat setup paths at SS run from partition 3's
``u_credit.cr_free_vl[1]`` into ``u_alloc.occupancy_q[154]`` (+2.6 ps) and
``[159]`` (+4.1 ps), and from its chain tail ``u_xb_input.flit_data[248]``
to ``scan_out[14]`` (+4.9 ps): on signoff_1's top with the post-route stage
of ``c4fa4b0`` these read -0.8 ps and -2.0 ps. Flat reads 4.7 ps less than
the top against the views on the first path; the partition clock pins now
see a 21.9 ps edge from the buffer beside each (commit ``68af4b5``,
section 6) where signoff_1's branch buffers gave 73 ps. How much of the
change in the flat figure that buffer accounts for, and how much the new
placement and routing of this run, was not separated. The flat_timing row
of the pending list is removed.

8 Runs with the release bars
============================

``signoff run signoff/NAME.toml --release`` on this run's databases, each
with ``--out build/signoff_release/NAME`` so that the sign-off reports that
the top's levels check and flat timing read stay as they are::

    SIGNOFF PASS gyre_link: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gyre_link_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(``-j 4`` and ``-j 3``, 16 and 38 minutes.) Their record checks compared
the figures with ``runs/signoff.csv`` (18 and 19 items passed), and the
partition's fault passed. The pending list's mutant rows are the
project's own keys, not open items of a check, and did not stop either
run. The top's first bin (``signoff/gyre_ltx.toml``, ``-j 6``, 2 hours
beside the top's second-bin sign-off)::

    PASS  drc          3 of 3 items passed, 7202 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 48 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gyre_ltx: 31 passed; not applicable: frozen, antenna, rebuilt

The top's second bin is in the top_eco record, sections 11 to 13.
