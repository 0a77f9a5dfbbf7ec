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

The picture shows every layer of the placed top of the rerun in section 3.
The partitions stand in a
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

3 Diagnosis and fix
===================

The timestamp register ``now_q`` sat once in the middle of the strip and fed
the age test of all four ports, so 295 ps of the path was buffering across
the strip before the F2 decision started. The slack was within 5% of the
period, as the trial placement requires, but a second placement after a fix
of the port's re-pick (the fairness run's deadlock) moved it to -92.3 ps on
the same path.

Each port now keeps its own timestamp and age window beside its flowset
logic. A port's table holds only its own times, so the copies start at
different values, which also keeps synthesis from merging them. The rerun,
``top_trial_placement_2``, is placed with the same flow settings.

==========================  ===============  ===============  ================
Figure                      First placement  After re-pick    Own timestamps
                                             fix
==========================  ===============  ===============  ================
WNS at 980.4 ps             -33.3 ps         -92.3 ps         +35.9 ps
TNS at 980.4 ps             -83.1 ps         -283.3 ps        0 ps
WNS at 941 ps               -72.7 ps         -131.7 ps        -3.5 ps
Cells after placement       41,901           not read         42,518
SLVT share                  12.5%            not read         12.5%
==========================  ===============  ===============  ================

The worst path of the rerun runs from the core copy of ``IDLE_GAP`` to the
age window register, which only changes during a core reset::

    # place at 980.4 ps (slow corner): WNS 35.9 ps TNS 0.0 ps
    # place at 941 ps (slow corner): WNS -3.5 ps TNS -3.5 ps
    Startpoint: u_regs.idle_gap[5]$_SDFFCE_PN0N_
    Endpoint: u_datapath.window_low[51]$_DFF_P_

The top has about 42,500 cells against the 16,000 of the planning estimate.
The ingress pin registers, four-flit buffers and crossbar registers alone
hold about 6,500 flops. The size check allows 1.5 times the specification's
32,000 cells.

4 Not checked
=============

Clock tree, routing, hold, DRC, LVS and IR drop were not run.
