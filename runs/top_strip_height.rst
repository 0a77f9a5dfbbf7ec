======================
Run top_strip_height
======================

1 Purpose
=========

The north strip of ``gyre_ltx`` carries the crossbar trunks and the control
wires across every vertical cut. Its height was set from global routes of the
placed top at several heights, as the Gyre-LTX Specification, section 6,
requires, rather than from the track estimate alone.

2 Result
========

Each height was placed and globally routed on M2 to M7 with the spine
reservation in place. The first column used a placeholder partition of the
planned outline, the second the placed partition of run
link_trial_placement. The routes were run in scratch copies of the flow, and
their scripts are not kept.

============  ========================================  ==============================
Strip (um)    Placeholder partition, 40% derate          Placed partition, 40% derate
============  ========================================  ==============================
72            route aborted (GRT-0229)                   not run
80            15 overflows after 20 extra rounds         0 overflow after 13 rounds
89.6          0 overflow after 9 extra rounds            0 overflow after 10 rounds
98            0 overflow after 10 extra rounds           not run
============  ========================================  ==============================

At the stock 25% derate every height routed with no overflow. About 770
nets cross the vertical cut through a flowset SRAM, fewer than the 1,380 of
the estimate, and the heaviest cut is at the middle of the strip with about
2,350 nets.

3 Decision
==========

The strip is 89.6 um. 80 um also routes with the placed partition, but the
clock tree, repair buffers and the timing ECO still add cells to the strip,
and 89.6 um keeps the outline at 2:1. The spine reservation takes 2,323 of
the 6,850 M7 tracks (33.9%).

4 Not checked
=============

The congestion heat maps were not comparable between heights and were not
used. Detailed routing was not run.
