==============================
Run link_trial_placement
==============================

1 Purpose
=========

First synthesis and placement of the link partition ``gyre_link`` on its
designed floorplan, at 980 ps, to fix the partition's outline and to check
the stage budgets before the top is placed against it. Run by
``make link-place link-views link-check`` at the commit that integrated the
RTL.

2 Result
========

The floorplan follows the Gyre-LTX Specification, section 6: the two
256x128 replay SRAMs stand on the west and east edges from the south
corners, and the four egress register files and the 256x32 stand under the
north edge in pairs that face each other across a channel of logic.

.. image:: pictures/gyre_link_place.png

The figures below were read from ``reports/synth_vt.txt``,
``reports/place_cells.txt`` and ``reports/place_timing.rpt`` of the run.

==================================  ==============================
Figure                              Value
==================================  ==============================
Cells after synthesis               11,380 (1,851 flops, 43 clock gates)
SLVT share after synthesis          9.8%
Cells after placement               10,410, plus 1,793 taps, 7 SRAMs
SLVT share after placement          6.0%
Die                                 90.72 x 124.2 um
Utilization at floorplan            53.4%
Utilization after placement         54.3%
Scan chains                         4, of 462, 463, 463 and 463 flops
WNS and TNS at 980 ps               +108.1 ps, 0 ps
WNS and TNS at 941 ps               +85.7 ps, 0 ps
==================================  ==============================

The report opens with these lines::

    # place at 980 ps (slow corner): WNS 108.1 ps TNS 0.0 ps
    Startpoint: u_credit.cr_credit[0]$_SDFF_PN0_
    Endpoint: cr_credit[0] (output port clocked by clk)

    # place at 941 ps (slow corner): WNS 85.7 ps TNS 0.0 ps
    Startpoint: u_reverse_input.ack_seq[0]$_SDFF_PN0_
    Endpoint: u_window.replay_pointer[6]$_SDFFE_PP0P_

3 Diagnosis
===========

The partition is about half the planned 21,000 cells, because the egress
queue is eight fixed 16-slot rings with no linked lists or free list. At 54%
starting utilization and with the core as tall as the west column of SRAMs,
the die is 90.72 um wide rather than the first estimate of 102 um. The
worst paths are the output port budget of ``cr_credit`` and the
acknowledgment window update, with margin at both periods.

4 Not checked
=============

Clock tree, routing, hold, DRC, LVS and IR drop were not run. The views that
the top reads are written from this placed database with ideal clocks.
