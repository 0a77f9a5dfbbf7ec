==========================
Gyre-LTX Integration Notes
==========================

1 Levels and Instances
======================

Gyre-LTX is delivered as a hardened top level that contains four copies of a
hardened link partition. The levels are listed below.

===============  ==================================  ==========  ================
Module           Instances                           Outline     SRAMs per copy
===============  ==================================  ==========  ================
``gyre_ltx``     1, the block                        438.4 x     4
                                                     219.2
``gyre_link``    ``u_link0`` to ``u_link3`` in the   90.72 x     7
                 top, link ``k`` in ``u_linkk``      124.2
===============  ==================================  ==========  ================

Outlines are in micrometres and are fixed since RTL freeze. The chip
instantiates ``gyre_ltx`` only.

2 Clocks
========

The block takes one clock, ``clk``, at 1.02 GHz (980.4 ps) in the first speed
bin and 1.0625 GHz (941.2 ps) in the second. The AXI4-Lite port runs on
``axi_clk``, which the block makes from ``clk`` with a clock gate that passes
every second pulse. ``axi_clk`` is a generated clock of ``clk`` with twice its
period, synchronous to it.

The chip's clock controller gives the phase of ``axi_clk`` on
``clk_half_en``, driven high in every second ``clk`` cycle. When
``clk_half_en`` is sampled high at a ``clk`` edge, ``axi_clk`` rises at the
next ``clk`` edge. The chip's AXI4-Lite master must launch and capture on
those edges. The gate never passes two consecutive pulses, whatever
``clk_half_en`` does. In scan shift (``test_mode`` high) the gate passes every
pulse.

3 Resets
========

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI4-Lite domain. Both
are active low, asserted asynchronously and released through a synchronizer
inside the block. Each must be held low for at least 8 ``clk`` cycles, with
``clk`` running and ``clk_half_en`` toggling.

At power-up both resets are asserted. ``axi_rst_n`` is released first, and
``HASH_SEED``, ``ORDERED_VL`` and ``IDLE_GAP`` are written while ``rst_n`` is
still held, because the core copies them only while it is in reset.
``rst_n`` is then released, and the ingress ports and the links come up once
the flowset tables are cleared. Later, either reset may be applied alone and
in any order. The effect of each, and the edges at which the ports come up,
are given in the Gyre-LTX Interface and Register Guide, section 6.2.

The link round trip, from ``lnkk_active`` at the pin to the partner's last
response at the ``revk_`` pins, must be shorter than 256 cycles, because
``lnkk_active`` stays low for 257 cycles after every fall and stale credits
must arrive within that time.

4 Port Budgets
==============

The block's constraints state each port budget as the share of the port
clock's period that is used outside the block, listed below. The times are
given for the second bin.

================================================  =========  ===========  =========
Ports                                             Clock      Share        At 941 ps
================================================  =========  ===========  =========
``ingp_`` inputs, ``ingp_ready``                  clk        45.156%      425 ps
``lnkk_`` outputs                                 clk        39.844%      375 ps
``revk_`` inputs                                  clk        35.063%      330 ps
``axi_`` inputs and outputs                       axi_clk    49.938%      940 ps
``clk_half_en``, ``scan_en``, ``test_mode``,      clk        45.156%      425 ps
``scan_in``, ``scan_out``
================================================  =========  ===========  =========

Every input is assumed driven by ``BUFx4_ASAP7_75t_R``, and every output
drives 5 fF. In shift mode every port takes 45.156% of the 10 ns period. The
resets are asynchronous, and their assertion paths are bounded to one period
of their own domain. Budgets are counted from the mean clock arrival at the
block's port registers.

5 Pin Sides
===========

The pins are placed on three edges of the block, as listed below. Exact
positions are in the LEF view.

=========  ====================================================================
Edge       Pins
=========  ====================================================================
North      ``ingp_`` for each port, centred above partition ``p`` (55, 165,
           275 and 385 um from the west edge). ``clk`` at the middle.
South      ``lnkk_`` and ``revk_``, directly below the pins of partition ``k``.
West       ``axi_``, ``clk_half_en``, ``rst_n``, ``axi_rst_n``, ``test_mode``,
           ``scan_en``, ``scan_in`` and ``scan_out``, beside the top strip.
=========  ====================================================================

6 Routing Above the Block
=========================

The block routes signals on M2 to M7. One third of the M7 tracks over the
whole outline, about 2,290 of 6,875, is kept free for the chip's network
spine. The free tracks lie in bands of routing blockage that run the full
height of the outline and repeat every 19.2 um. The spine may use those bands
and nothing else on M7 over the block. M8 and M9 carry the block's power grid.

7 Power
=======

The block's grid runs up to M9 and is fed at the chip's power bumps over the
outline, which are the supply sources of the block's IR-drop sign-off. The
static IR-drop limit is 3% per rail from the bumps, shared out as 2.0% in the
top's grid and 1.0% inside each partition. The chip's drop up to the bumps is
not part of it. The block's power is first estimated at 0.3 W, of which
108 mW is SRAM, and the figures are estimates because the SRAMs have typical
views only.

8 Hand-Off Views
================

Each level is delivered with the views below, once for each speed bin. The
first bin's views come from the level's signed-off routed database, and the
second bin's from the same database after its ECO rounds. Each Liberty view
is written in a session that loads its corner alone, from constraints
without a driving cell on the clock port. The make targets and folders are
listed below.

=====================  ===================================  ================================
Bin                    Targets                              Folder
=====================  ===================================  ================================
First, 980.4 ps        ``make link-handoff``,               ``build/gyre_link``,
                       ``make top-handoff``                 ``build/gyre_ltx``
Second, 941.2 ps       ``make link-eco-handoff``,           ``build/gyre_link_eco``,
                       ``make top-eco-handoff``             ``build/gyre_ltx_eco``
=====================  ===================================  ================================

Each folder holds the routed database and GDS (``7_final.odb`` and
``7_final.gds``) and the other views in ``views/``. The top's second-bin
targets read the partition's second-bin views. The views are listed below.

=========  =============================  ==========================================
View       Levels                         Content
=========  =============================  ==========================================
GDS        ``gyre_link``, ``gyre_ltx``    Layout, the top with the partitions
LEF        ``gyre_link``, ``gyre_ltx``    Abstract with pins, blockages and the
                                          M7 spine bands
Liberty    ``gyre_link``, ``gyre_ltx``    Timing model, one file for each corner
                                          (slow, typical, fast)
Netlist    ``gyre_link``, ``gyre_ltx``    Verilog after scan stitching and routing
SPEF       ``gyre_link``, ``gyre_ltx``    Parasitics, one file for each corner
SDC        ``gyre_link``, ``gyre_ltx``    Constraints by mode (func, shift)
=========  =============================  ==========================================

The SRAMs have typical-only timing views, which every corner uses with 10%
derate each way. Every Liberty arc and every timing figure that passes
through an SRAM is therefore an estimate, in both bins.

Flat timing of the chip reads the top's netlist and SPEF with each partition's
netlist and SPEF under its instance.

9 Scan
======

The block has 20 scan chains. Partition ``k`` holds four of them, on
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``, and the top holds four on bits
[19:16]. Shift mode holds ``test_mode`` and ``scan_en`` at 1, ``rst_n`` and
``axi_rst_n`` at 1, and runs ``clk`` at 100 MHz. The functional mode holds
``test_mode`` and ``scan_en`` at 0. The library's scan flop has an inverted
output only, so a chain may invert. At scan insertion in run signoff_2 (Gyre-LTX
Run Register) each partition's four chains held 462 to 463 flops and each of
the top's four held 2,154, so a full load or unload takes 2,154 shift cycles,
21.5 us at 100 MHz. The scan insertion report of each level gives the order
of each chain.

10 Second Speed Bin
===================

The first bin is signed off at 980.4 ps and ships first. The second bin at
941.2 ps is reached in timing ECO rounds on the routed databases. The rounds
resize cells, swap their flavour, and add buffers and inverter pairs on data
nets, on at most 3% of each level's instances. Each round is proved
equivalent to the frozen netlist. Outlines, pins, macros, power grid and
clock tree do not change, so the LEF views of both bins are the same. The
GDS, netlist, Liberty and SPEF views differ.

The partition's second-bin constraints are copies of the first bin's at
941.2 ps, so its budgets are the same shares of the period in both bins
(Gyre-LTX Specification, section 7.4), and only the period differs. They are
listed below. The top's budgets are the specification's shares in both bins,
so its second-bin functional constraints read the first bin's at 941.2 ps,
and its shift constraints are the first bin's.

========================================  ===========
Partition ports                           Share
========================================  ===========
``xb_`` inputs                            50%
``cr_`` outputs                           65%
``cfg_`` inputs and outputs               65%
``rst_sync_n``                            65%
``lnk_`` outputs                          44%
``rev_`` inputs                           39.5%
``scan_``, ``scan_en``, ``test_mode``     50%
Every port in shift mode                  45.156%
========================================  ===========

The figures of this section are release 1.0's, on the RTL before the
mends of the pick and the timeout (Gyre-LTX Specification, section 2.1.4).
On the mended RTL, the partition signs off at 980.4 ps with setup +28.7 ps
and hold +12.1 ps (run mend_2 of the Gyre-LTX Run Register), and at 941.2 ps
with setup +7.5 ps and hold +12.3 ps after one round that gives its four
scan outputs stronger SLVT drivers (run mend_3). The top on the mended RTL
signs off at 980.4 ps with setup +3.5 ps and hold +3.2 ps (run mend_2), and
at 941.2 ps with setup +9.9 ps and hold +3.2 ps after five ECO rounds that
touched 782 of its instances (1.26%) (run mend_3). On that layout, made
with the flow before the top's tree stage aimed the partitions' clock pins
and routed their trunk as the Gyre-LTX Specification, section 4.4, now
describes, the partitions' registers are clocked 80 to 126 ps after the
top's at SS; sign-off and flat timing time the paths across the levels
with those latencies, and pass in both bins. No finished layout of the
present flow has been judged yet (run signoff_5 of the Gyre-LTX Run
Register).

Release 1.0's second-bin partition signs off at 941.2 ps with setup
+29.9 ps at the slow corner and hold +5.6 ps at the fast corner, with no
instance touched (runs signoff_1 and signoff_2 of the Gyre-LTX Run
Register). Its hold margin at the ports is that of the first bin, so the
hold of the ``xb_`` and ``rev_`` inputs across the levels is judged by flat
timing in both bins.

The top's second-bin database signs off at 941.2 ps with setup +3.7 ps at
the slow corner and hold +7.6 ps at the fast corner, in both modes, after
five ECO rounds that touched 820 of its instances (1.33%): two rounds of
flavour swaps, one of sizes, a hold round that found nothing to repair,
and SLVT on the top's part of the two paths from partition 3's scan chains
to ``scan_out[14]`` and ``[15]``, which flat timing read 13 ps worse than
the partition's timing view (record top_eco, sections 10 to 13, of the
Gyre-LTX Run Register). Its worst path is the allocator's pick loop, from
``sweep_busy`` into the order registers, inside the top, and flat timing
of both levels reads the same +3.7 ps. The worst path across the levels,
from a partition's ``cr_`` outputs into the allocator, has +7.1 ps. Both bins of both levels therefore come
from the same routed databases, and the second bin's views differ from the
first's only by the rounds' cells and wires.

==============================  =================  =================
Figure (sign-off, runs          First bin,         Second bin,
signoff_2 and signoff_4)        980.4 ps           941.2 ps
==============================  =================  =================
Partition setup at SS           +66.2 ps           +29.9 ps
Partition hold at FF            +5.6 ps            +5.6 ps
Top setup at SS                 +7.3 ps            +3.7 ps
Top hold at FF                  +7.0 ps            +7.6 ps
Top port skew at SS             35.3 ps            35.8 ps
Top static drop, worst rail     0.82%              0.84%
Instances touched by ECO        n/a                0 (partition),
                                                   820 (top)
==============================  =================  =================

Run signoff_4 of the Gyre-LTX Run Register is the release run of version
1.0: it built both bins of both levels from an empty build folder and gave
every figure of the table again, with the release bars.

Every figure above that passes through an SRAM rests on its typical-only
view with 10% derate, and is an estimate.

11 Spare Cells
==============

Both levels carry spare cells, so that a later logic change can be made in
the wiring alone, without a new base. The spares are grouped in clusters of
twelve RVT cells. Each cluster holds the gate types that the synthesized
netlists of both levels use most, two flip-flops of the registers' type and
its own two tie cells, as listed below.

==========  ========================  ===========================================
Role        Cell                      Inputs held by
==========  ========================  ===========================================
``inv1``    ``INVx1_ASAP7_75t_R``     tie-low
``inv2``    ``INVx2_ASAP7_75t_R``     tie-low
``buf``     ``BUFx2_ASAP7_75t_R``     tie-low
``nand2``   ``NAND2x1_ASAP7_75t_R``   tie-high
``nor2``    ``NOR2x1_ASAP7_75t_R``    tie-low
``aoi21``   ``AOI21x1_ASAP7_75t_R``   tie-high
``oai22``   ``OAI22x1_ASAP7_75t_R``   tie-low
``xor2``    ``XOR2x2_ASAP7_75t_R``    tie-low
``ff0``     ``SDFHx1_ASAP7_75t_R``    D, SI and SE on tie-low, CLK on ``clk``
``ff1``     ``SDFHx1_ASAP7_75t_R``    D, SI and SE on tie-low, CLK on ``clk``
``tiehi``   ``TIEHIx1_ASAP7_75t_R``   drives the cluster's tie-high net
``tielo``   ``TIELOx1_ASAP7_75t_R``   drives the cluster's tie-low net
==========  ========================  ===========================================

The top's clusters in the rows below the partitions, where no clock runs,
carry a second NAND2 and NOR2 (``nand2b`` and ``nor2b``) in place of the
flip-flops. Outputs are left open. Instances are named ``spare_cNN_ROLE``
and the tie nets ``spare_cNN_hi`` and ``spare_cNN_lo``, with clusters
numbered by row from the south-west corner.

The clusters are created after global placement and before legalization, so
the clock tree, routing and the post-route repair treat them as ordinary
cells. They stand on a staggered lattice with 27 um between rows and 54 um
between points of a row, every other row shifted by 27 um. Each logic cell
therefore lies within 30 um of a spare, Manhattan, at the level's final
stage. At the top the lattice reaches one pitch past the core's edges,
because the SRAM clock buffers and their repeaters come after placement along
the north edge. Extra clusters sit at the centres of the control logic: at
the top three at the allocator, two at the flowset pick and two at the
register block, and in the partition one at the link state, one at the
credit return and two at the replay control. The spare flip-flops are leaves
of the balanced register tree, as ordinary sinks, and are in no scan chain.

A metal-only change takes the spares nearest to the logic that it changes.
It cuts each used input from its tie net and wires the inputs and the output
to the logic. The tie cells stay in place, so the unused inputs of a cluster
stay held. A spare flip-flop is already on ``clk``, with SE held low, so it
works as a register outside the scan chains. The change may add, remove or
move no cell, and it may change signal wires and vias only, from V1 and M2
up to the level's top signal layer (M6 in the partition, M7 at the top).
The cells' own layers, the power grid and the pins stay as they are. The
gates, the ties and the tie nets are dont_touch in the database, so a
change script must clear that mark on what it edits.
