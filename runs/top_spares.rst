==============
Run top_spares
==============

1 Purpose
=========

The top level ``gyre_ltx`` gets spare-cell clusters for metal-only changes
(Gyre-LTX Integration Notes, section 11) and runs again from its floorplan,
which reads the partition's new views. This record holds the top's part of
run spares_1, the development run whose partition part is record
link_spares. Every stage ran with ``make top-handoff THREADS=8`` in the same
build folder as the partition.

2 Placement
===========

The first placement with spares (39 clusters on the lattice, 18 for reach,
7 at the control logic, 15 without flip-flops; 768 cells) was judged after
the clock tree. The tree's SRAM clock buffers and their repeaters go in
along the north edge, and on a copy of that tree database the repeater
``clkbuf_sram_2`` at (121.8, 217.6) um lay 39.4 um from the nearest spare.
The lattice's last row lay 27 um inside the core there, and its points
54 um apart. The top's settings therefore lay the lattice one pitch past the
core's edges (``SPARE_LATTICE_MARGIN_UM = 27``), and the top ran again from
its floorplan::

    spares: 75 clusters (65 on the lattice, 3 for reach, 7 at the control logic, 18 without flip-flops), 900 cells
    spares: 786 gates and ties dont_touch
    spares: 900 cells in 75 clusters, 1.88% of 47818 cells; farthest logic cell _58082_ at 26.1 um (at most 30.0 um)

Legalization placed all 47,818 cells (``Total Placement Failures: 0``) and
``check_placement`` passed. The 18 clusters without flip-flops are those in
the rows below the partitions, where no clock runs. The targets script's
spare lines on the tree database (``bash scripts/check_targets.sh 5_cts``
with ``CHECK_TARGETS='spares_*'``) passed at both levels::

    PASS spares_gyre_ltx        900 spare cells in 75 clusters (57 with flip-flops), 900 of 900 placed ones alike by name and master, 1.45% of 62017 cells (at least 1.0%), farthest logic cell _58082_ at 26.1 um (at most 30.0 um); ...

The first picture shows the clusters (green) over the whole level, with the
partitions and SRAMs outlined; the second shows the strip above the
partitions with its placed cells.

.. image:: pictures/spares_1_top_place.png
   :alt: Top level's spare clusters over its outline

.. image:: pictures/spares_1_top_strip.png
   :alt: The strip above the partitions, placed, with its spare clusters

The clusters of the placed database are listed below
(``scripts/spare_table.tcl`` on ``build/gyre_ltx/4_place.odb``).

.. include:: top_spares_table.rst

3 Clock tree and global route
=============================

Stage times in seconds: synth 87, floorplan 179, gpl 235, place 61,
cts 1,003, grt 1,140, route 5,027 (beside the partition's sign-offs). The
tree reached the partitions' clock pins at 221 ps and gave the core's
ungated registers 468.0 ps mean at SS (release 1.0: 487.8 ps). Its hold
repair inserted 8,480 hold buffers, global route's 141. Global route left
no overflow (``0 / 0 / 0`` on every layer) and judged::

    grt at 980.4 ps (SS): setup WNS -29.1 ps TNS -64.7 ps, hold WNS 26.7 ps TNS 0.0 ps
    grt at 980.4 ps (FF): setup WNS 145.8 ps TNS 0.0 ps, hold WNS -34.5 ps TNS -34.5 ps

against release 1.0's -82.1 ps and -62.0 ps, so the detailed route went on.
Its violations after each iteration were 24,838, 5,927, 4,872, 451, 89, 32,
12, 12 and 0 (release 1.0: 24,054, 5,611, 4,907, 424, 56, 5, 5 and 0).

4 Routed database
=================

The post-route stage judged the routed database at each corner alone::

    eco: 6_2_route.odb at SS alone, setup -35.7 ps, hold 36.3 ps, 1 electrical violations
    eco: 6_2_route.odb at FF alone, setup 144.3 ps, hold -19.2 ps, 1 electrical violations

(release 1.0: -25.1 ps and -6.4 ps). Sign-off's slack check on the same
database (``signoff run signoff/gyre_ltx.toml -D stage=6_2_route --only
slack``) read setup -35.7 ps at SS, from ``u_datapath.sweep_busy`` into the
pick loop's ``order_q`` (222 endpoints miss, 2.0 ns in all), and -9.4 ps on
``u_link3/scan_out[2]`` to ``scan_out[14]``, with hold +3.2 ps at FF.

5 Post-route stage with hold in a session of its own
====================================================

The stage's first form for this change ran setup and electrical repair in
a session of both corners, wrote the result unrouted, and repaired hold at
FF alone in a second session that routed both sessions' edits. On a trial
of the partition with tightened constraints (a copy of its routed database
at 900 ps with 45 ps of hold uncertainty, outside the flow) the route then
left ``net3933``, a net of the first session's hold buffers, unrouted
(``eco: nets left unrouted``), since the global router updates only the
nets that it sees change in its own session. Nets changed by earlier
sessions were then made again in the routing session; the partition's trial
routed with that, but at the top the global route update stopped after
about 35 minutes::

    eco: pass 1 repairs setup and electrical violations at both corners, unrouted
    eco: 6 repeaters on 2 nets into the partitions
    eco: pass 1 repairs hold at FF alone and routes
    eco: 147 hold buffers added at FF
    eco: 545 changed nets made again for the global route
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

In the present form every session of a pass reads the routed database,
makes the edits of the sessions before it again as its own, and hands its
edits on as a list of cells and net pins, so that the global router sees
every edit in the session that routes.

The stage in this form then ran on the same routed database (3,626 s,
one pass)::

    eco: pass 1 repairs setup and electrical violations at both corners, and hands its edits on
    eco: 6 repeaters on 2 nets into the partitions
    eco: 230 cells and 8 nets handed on in build/gyre_ltx/reports/eco_pass1_journal_0.tcl
    eco: pass 1 repairs hold at FF alone and routes
    eco: 230 cells and 8 nets of the sessions before made again
    eco: 147 hold buffers added at FF
    eco: 377 instances new, resized, swapped or moved (145 flavour swaps keep their wires); 545 nets rerouted
    eco: 6_3_eco_pass1.odb at SS alone, setup 6.8 ps, hold 36.2 ps, 0 electrical violations
    eco: 6_3_eco_pass1.odb at FF alone, setup 164.0 ps, hold 2.6 ps, 0 electrical violations
    eco: nothing left to repair, 6_3_eco_pass1.odb passes as it is

Its detailed route left no violation (2,200, 361, 263, 56, 5, 5 and 0).
The hold repair at FF alone added 147 hold buffers for a judged miss of
-19.2 ps at FF. Release 1.0's stage added 59 in its session of both
corners, for a judged miss of -6.4 ps, so the two counts answer different
misses. Sign-off's slack check had read hold +3.2 ps at FF on the routed
database, where the flow's FF session read -19.2 ps; the difference was
not looked into.

6 Sign-off of the first bin
===========================

Final and views took 156 s and 459 s; the top then holds 62,477 cells
(9.2% SLVT). ``signoff run signoff/gyre_ltx.toml -j 12 --record`` started
on the final database at 07:25. When this record was written, every check
that had ended had passed, among them slack (42 of 42 items, setup and
hold at every mode and corner), corners, electrical, parasitics, ir, drc,
lvs, power, grid, macros, equiv, gatesim, bench, mutants and coverage; the
clocks check was still running, so the run had no verdict and had written
no rows to ``runs/signoff.csv``. The figures of that run, the ECO rounds on
this base, the own scripts, flat timing and the release run are not in
this record.
