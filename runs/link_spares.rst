===============
Run link_spares
===============

1 Purpose
=========

The link partition ``gyre_link`` gets spare-cell clusters for metal-only
changes (Gyre-LTX Integration Notes, section 11), and both of its bins are
closed again on the new base. This record holds the partition's part of run
spares_1, a development run made stage by stage in one build folder with the
make targets that ``make signoff`` runs, at 8 threads for the flow and 3 to
4 jobs for each sign-off. It is not the release run of version 1.1, which
``make signoff RECORD=--record`` makes from an empty build folder.

2 Placement
===========

The place stage (``flow/scripts/spares.tcl``) created the clusters on the
globally placed database before legalization::

    spares: 16 clusters (8 on the lattice, 4 for reach, 4 at the control logic, 0 without flip-flops), 192 cells
    spares: 160 gates and ties dont_touch
    spares: 192 cells in 16 clusters, 1.82% of 10562 cells; farthest logic cell _11190_ at 25.9 um (at most 30.0 um)

Legalization placed all 10,562 cells (``Total Placement Failures: 0``) and
``check_placement`` passed. The floorplan check on this database passes,
with the chain rule passing over ``spare_*`` (4 chains of 462 to 463 flops),
and ``signoff run --early`` on it passes its five checks with 9,482 timed
endpoints, as before the spares. The picture shows the clusters (green) over
the placement.

.. image:: pictures/spares_1_link_place.png
   :alt: Placed partition with its 16 spare clusters

Every cluster holds the same twelve cells, listed by role in section 11 of
the integration notes. The clusters of the routed database are listed below
(``scripts/spare_table.tcl`` on ``build/gyre_link/7_final.odb``, centre of
each cluster's cells).

.. include:: link_spares_table.rst

3 Flow and sign-off of the first bin
====================================

Stage times in seconds: place 18, cts 54, grt 121, route 1,169, eco 68,
final 51, views 67. The detailed route's violations after each iteration
were 3,266, 489, 364, 19, 7, 7 and 0 (release 1.0: 3,210, 435, 293, 10, 2,
2 and 0). The post-route stage found nothing to repair::

    eco: 6_2_route.odb at SS alone, setup 20.6 ps, hold 36.1 ps, 0 electrical violations
    eco: 6_2_route.odb at FF alone, setup 165.6 ps, hold 14.3 ps, 0 electrical violations
    eco: nothing left to repair, 6_2_route.odb passes as it is

``signoff run signoff/gyre_link.toml -j 4`` then failed only its record
item, which compares with the rows of release 1.0 (setup 0.033559 against
0.06615 ns). Run again with ``--record``, which writes the new rows::

    SIGNOFF PASS gyre_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path at SS is the register write data input
``cfg_wdata[1]`` into ``u_registers.request_data[1]``, through three hold
cells that the port's hold budget calls for (+33.6 ps). In release 1.0 it
was +66.2 ps. The targets script's spare line on the routed database::

    PASS spares_gyre_link       192 spare cells in 16 clusters (16 with flip-flops), 192 of 192 placed ones alike by name and master, 1.36% of 14077 cells (at least 1.0%), farthest logic cell _11190_ at 25.9 um (at most 30.0 um); ...

4 Second bin
============

The base meets 941.2 ps in sign-off as it stands
(``signoff run signoff/gyre_link_eco.toml -D build=build/gyre_link --only
slack``: setup +20.0 ps, hold +7.3 ps). Round 1 of release 1.0, a setup
repair with 25 ps of margin, first ran unchanged on the new base. It
resized 34 hold cells and swapped 36 cells on the ``cfg_`` input paths,
and its own judge read +35.2 ps of setup and +8.4 ps of hold at FF in its
session of both corners. Sign-off of that result failed::

    fail hold/func/FF: -0.010395 ns (at least 0), cfg_we to u_registers.request_write$_SDFF_PN0_/D; 11 of 4368 endpoints miss, by 0.1007 ns in all
    SIGNOFF FAIL gyre_link_eco (not signed off): 28 passed; failed: slack; ...

The round was reworked to repair only what misses 941.2 ps (setup margin
0), and touched nothing. Its result then passed sign-off
(``signoff run signoff/gyre_link_eco.toml -j 4 --record``)::

    round1: 0 instances touched, 0 nets rerouted
    figures: ... power_mw=64.381 period_ns=0.9412 setup_slack_ns=0.019979 hold_slack_ns=0.007299 ... eco_touched_pct=0
    SIGNOFF PASS gyre_link_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

5 Figures
=========

The figures of release 1.0 come from run signoff_4 (equal to signoff_2's),
those of 1.1 from this run. Hold buffers are the cells that each stage's
hold repair reported.

======================================  ===================  ===================
Figure                                  Release 1.0          spares_1
======================================  ===================  ===================
Setup at 980 ps, SS                     +66.2 ps             +33.6 ps
Hold, FF                                +5.6 ps              +7.3 ps
Setup at 941.2 ps, SS (second bin)      +29.9 ps             +20.0 ps
Hold at 941.2 ps, FF (second bin)       +5.6 ps              +7.3 ps
Hold buffers, tree / global route /     not recorded         2,389 / 63 / 0
post-route
Hold cells in the routed database       not recorded         2,432
Cells (no taps or fill)                 13,472 (targets)     14,077
Spare cells                             none                 192 in 16 clusters
Power                                   62.74 mW             62.85 mW
Power, second bin                       64.26 mW             64.38 mW
Static IR drop, worst rail              0.47%                0.53%
Instances touched by ECO                0                    0
======================================  ===================  ===================

6 Not done here
===============

The post-route stage of this run ran at the first state of this change's
``flow/scripts/eco.tcl``; its later fixes touch only the repair sessions,
which the partition did not need. The sign-offs ran with ``--record`` and
so compared no figures with recorded rows, and no ``--release`` run was
made. The own scripts and flat timing, which need the top, had not run
when this record was written. The release run of version 1.1 has not run.
