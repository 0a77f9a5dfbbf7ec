==========
Run mend_4
==========

1 Purpose
=========

Runs mend_2 and mend_3 signed off main's layout in both bins, but the own
targets script failed in both on the clock arrival across the levels: the
partitions' registers came 80 to 126 ps (SS) after the top's flops,
against the window of 5% of the period (Run mend_3, sections 6 and 8).
Run mend_4 makes a new back end of the top from the tree stage on with the
two changes that run mend_3's trials pointed to, to be followed by both
bins' sign-off, the own scripts and flat timing. It is a development run
in the build folder of runs mend_1 to mend_3, made with the make targets
that ``make signoff`` runs, at 8 threads. The partition did not run again: no
input of any of its stages changed.

2 Changes
=========

Commit ``3c81c9a``:

* ``flow/gyre_ltx/route.tcl`` (new hook of the route stage). Every net of
  the partitions' clock tree that drives only buffers of that tree gets
  new guides before detailed routing: a via stack from M1 to M6 at its
  driver, M6 along the driver's gcell row to each load's column, M7 along
  that column to the load's row, and a stack down to M1 at the load. They
  are the four nets driven by ``clkbuf_partition_0``, ``_1``, ``_2`` and
  ``_5``, as in run mend_3's second trial.
* ``flow/gyre_ltx/cts.tcl``. The partitions' pins aim 24.6 ps past the
  view's insertion (254.0 ps at SS), at the middle of the partition's flops
  (264.5 ps) and SRAMs (292.7 ps) behind its pin, as run mend_3's own check
  read them on the partition's extraction.

3 Top, first bin
================

``make -f flow/level.mk DESIGN=gyre_ltx final THREADS=8``: synth,
floorplan, gpl and place were up to date; cts 861 s, grt 1,153 s, route
4,361 s. The tree stage put four buffers ahead of the register tree
(three before) and aimed::

    cts: partition insertion delay from its view 254.0 ps, aimed at 278.6 ps
    cts: 4 buffers ahead of the register tree, core registers now 496.2 ps, partitions' about 500.8 ps
    cts: u_link0/clk reached at 222.6 ps

The tree's hold repair inserted 11,269 hold buffers (run mend_1: 11,126).
Global route left no overflow and judged, with both corners in one
session::

    grt at 980.4 ps (SS): setup WNS -99.6 ps TNS -825.3 ps, hold WNS 23.3 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 123.3 ps TNS 0.0 ps, hold WNS -60.5 ps TNS -60.5 ps

The worst path is again the port ``scan_in[15]`` into ``u_link3``'s scan
input, which sign-off's functional mode holds false. The TNS (run mend_1:
-201.5 ps) comes mostly from paths from ``u_bridge.done`` (``clk``) to the
AXI4-Lite read data (``axi_clk``) at -43 to -46 ps, on which the session
read ``axi_clk``'s latency as 307.2 ps against 548.2 ps for ``clk``; the
post-route stage's judge, one corner in a session, read the same paths
at +157.5 ps on the routed database. The route stage's hook guided the
four nets on M6 and M7, and detailed routing ended with 0 violations.

Read on the routed database with the flow's extraction, one corner in a
session (a scratch script, not part of the flow), the partitions' pins
and the top's flops, with the partition's group means of run mend_3's
own check added to each pin::

    measure SS: top clk registers mean 493.2 ps over 8753
    measure SS: u_link0/clk 220.7 ps, flops -8.0, srams +20.3 against top flops
    measure SS: u_link1/clk 225.0 ps, flops -3.7, srams +24.5 against top flops
    measure SS: u_link2/clk 224.0 ps, flops -4.7, srams +23.6 against top flops
    measure SS: u_link3/clk 220.4 ps, flops -8.3, srams +20.0 against top flops
    measure FF: top clk registers mean 296.7 ps over 8753
    measure FF: u_link0/clk 135.3 ps, flops -5.1, srams +11.7 against top flops
    measure FF: u_link3/clk 136.0 ps, flops -4.3, srams +12.4 against top flops

The pins come within 3 ps of the tree stage's estimate, against 60 to 70
ps late in run mend_2.

4 Post-route stage
==================

``make -f flow/level.mk DESIGN=gyre_ltx final THREADS=8`` went on into the
post-route stage, at commit ``3c81c9a``. Its judging sessions, one corner
each, read the routed database at setup -49.3 ps at SS (a clock-gating
check of the gate ``_77916_``, from ``front_vl_select[7]``) and hold
-11.7 ps at FF. The first pass touched 259 instances and
rerouted 350 nets, 10 of them promoted to M6 and M7. Its first detailed
route stopped with DRT-1231 on a pin of ``f2_window_low[7]`` that has no
access point; the stage destroyed that net's wire and routed again. The
log of that second route, when last read, showed 3,383 violations at its
64th iteration (``ROUTE_END_ITERATION`` is 64), and the
stage went on, since at that commit it counted no markers of the router's
report (``design_is_routed`` finds only unrouted nets). Its judges of the
pass read setup -9.3 ps at SS and hold +3.5 ps at FF, with 71 and 62
electrical violations. The second pass edited 25
instances and rerouted 40 nets. Whether the first pass's route left those
violations in the database, and how the second pass's route ended, was
not read before the session ended.

Commit ``753399e`` makes the stage count the markers of each detailed
route, run the route again from its own result at most twice while any
are left, and fail if any remain.

5 End of the run
================

The run did not go on: its build folder, and with it the whole build cache
of runs mend_1 to mend_4, was gone when the next session began. There is
no final database, no views, no sign-off of either bin, no second-bin ECO
round, no own-script or flat-timing result and no layout picture of run
mend_4. The stages that it ran are run again in run signoff_5, at commit
``753399e`` from an empty build folder, with the same inputs except the
post-route stage's script and the comments of two hook scripts; at the
same thread count they are expected to give the same figures up to the
post-route stage (Run signoff_5).
