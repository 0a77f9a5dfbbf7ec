=======================
Run top_trial_placement
=======================

1 Purpose
=========

First placement of the top level ``gyre_ltx`` with the four partitions as
hard macros from run link_trial_placement, at 980.4 ps. Run by
``make top-place top-check`` at the commit that integrated the RTL.

2 Result
========

.. image:: pictures/gyre_ltx_place.png

The picture shows every layer of the placed top. The partitions stand in a
row on the south edge 8 um apart, and the four flowset SRAMs stand in the
north strip beside their ports. The figures below were read from the run's
reports.

==================================  ==============================
Figure                              Value
==================================  ==============================
Cells after synthesis               39,122
Cells after placement               41,901 (8,347 flops, 46 clock gates)
SLVT share after placement          12.5%
Die                                 438.4 x 219.2 um, 2.00:1
Channels                            7.99 to 8.04 um
M7 spine reservation                2,323 of 6,850 tracks (33.9%)
WNS and TNS at 980.4 ps             -33.3 ps, -83.1 ps
WNS and TNS at 941 ps               -72.7 ps, -303.0 ps
==================================  ==============================

The worst path at 980.4 ps::

    Startpoint: u_datapath.now_q[2]$_SDFF_PN0_
    Endpoint: u_datapath.g_port[3].u_queue.entry_link[3]$_DFFE_PP_
        294.7 v place10802/Y (BUFx5_ASAP7_75t_L)
        961.5 v u_datapath.g_port[3].u_queue.entry_link[3]$_DFFE_PP_/D
        -33.3   slack (VIOLATED)

3 Diagnosis
===========

The timestamp register ``now_q`` sits once in the middle of the strip and
feeds the age test of all four ports, so 295 ps of the path is buffering
across the strip before the F2 decision starts. The slack is within 5% of
the period, as the trial placement requires. The fix for the next run is a
copy of the timestamp and of the age window beside each port, kept apart in
synthesis, which takes the buffer chain out of the F2 stage.

The top has 41,901 cells against the 16,000 of the planning estimate. The
ingress pin registers, four-flit buffers and crossbar registers alone hold
about 6,500 flops. The size check allows 1.5 times the specification's
32,000 cells.

4 Not checked
=============

Clock tree, routing, hold, DRC, LVS and IR drop were not run.
