=================
Run link_route
=================

1 Purpose
=========

First run of the link partition ``gyre_link`` from its placed database
through the clock tree, global and detailed routing, the ECO stage and the
final stage to ``7_final.gds``, with the routed views that the top reads. It
ran at 980 ps with 8 threads (``make link-views THREADS=8``, which runs
``cts``, ``grt``, ``route``, ``eco``, ``final`` and ``views``), followed by the
full sign-off ``signoff run signoff/gyre_link.toml --out
build/signoff/link_full -j 8``.

2 Result
========

The partition routed with no overflow and no router violation, and met
setup and hold at both corners in the flow's own timing on extracted
parasitics. The layout is shown below.

.. image:: pictures/link_route.png

The flow's figures by stage are listed below. Timing is at 980 ps with 5%
OCV and 10% on the typical-only SRAM views, so every slack is an estimate.
The clock tree and global route stages time on estimated wires, the ECO and
final stages on OpenRCX extraction.

==================  ===========  ==========  ===========  ==========  ========  ==========
Stage               Setup SS     Hold SS     Setup FF     Hold FF     Overflow  Violations
                    (ps)         (ps)        (ps)         (ps)                  (router)
==================  ===========  ==========  ===========  ==========  ========  ==========
Tree, no repair     +55.4        -94.1       +180.0       -64.2
After tree repair   +62.1        +27.6       +187.1       +5.9
Global route        +30.1        +26.0       +199.6       +10.1       0
Extracted (final)   +62.0        +20.0       +203.3       +5.7        0         0
==================  ===========  ==========  ===========  ==========  ========  ==========

TNS was 0 at every corner after repair. The other figures of the run are
listed below.

==================================  ==============================================
Figure                              Value
==================================  ==============================================
Cells (no taps or fill)             12,430, of which 1,851 flops and 2,291 buffers
Clock buffers                       291 BUFx12 in the LVT flavour
Hold cells                          1,552 after the tree, 22 after global route
SLVT share                          5.6%
Utilization                         56% (6,138 um2 of cells and macros)
Clock latency, SS (extracted)       198 to 301 ps, SRAM clock pins the latest
Clock latency, FF (extracted)       120 to 186 ps
Global route usage                  16.7% (M2 21.4%, M3 33.8%, M4 to M6 under 11%)
Wire length, detailed route         100,432 um, 128,772 vias
Detailed route                      2,954, 356, 221, 1, 0 violations in 5 passes,
                                    24 minutes
==================================  ==============================================

The global router resolved its first overflow in two extra passes::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/50
    [INFO GRT-0102] Start extra iteration 2/50
    Total          1021602        170578           16.70%             0 /  0 /  0

The ECO stage found nothing to repair and passed the routed database on::

    eco_before at 980 ps (SS): setup WNS 62.0 ps TNS 0.0 ps, hold WNS 20.0 ps TNS 0.0 ps
    eco_before at 980 ps (FF): setup WNS 203.3 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
    eco: nothing violated, 6_2_route.odb passes unchanged

3 Diagnosis
===========

3.1 Hold at the ports
---------------------

Once the tree is built, every port delay counts from the clock latency of the
register nearest the mean, and its minimum of 0 leaves the capture flop's
own latency, with 5% derate early and late, to hold repair. With about
280 ps of latency at SS this left 931 endpoints short, the worst by 94 ps at
the slow corner::

    [INFO RSZ-0046] Found 931 endpoints with hold violations.
    cts_tree at 980 ps (SS): setup WNS 55.4 ps TNS 0.0 ps, hold WNS -94.1 ps TNS -15454.2 ps

Three repairs were tried on the same tree. The table below gives the
results.

==================================  ============  ============  ========================
Hold cells                          Inserted      Setup SS      Result
==================================  ============  ============  ========================
BUFx2 (the kit's default)           2,533         not reached   RSZ-0060, buffer budget
                                                                spent at -21.8 ps
HB1xp67 to HB4xp67 (RVT)            1,092         +12.8 ps      HB4 (155 ps at SS) on
                                                                shared nets took setup
HB1xp67 and HB2xp67 (RVT)           1,552         +62.1 ps      kept
==================================  ============  ============  ========================

The kit's delay cells fall under the ``*xp*`` pattern of cells that the flow
never uses, so the repair stages take them back for hold alone.

3.2 Stage failures
------------------

Three stages failed once and were fixed in the flow. OpenSTA crashed in its
fanout count after global routing (``sta::CheckFanouts::check``, signal 11),
so the reports count slew and capacitance only, and neither Liberty nor the
SDC sets a fanout limit. The router's options for the layer range were
refused (``DRT-0509``), so the range is set with ``set_routing_layers``. The
filler placer wants a filler of each Vt (``DPL-0050 No fillers found for
SLVTN``), so fill uses the FILLER cells of all three flavours, and the
routed database is now written before fill.

4 Sign-off
==========

The sign-off run read ``build/gyre_link/7_final.odb`` and ``7_final.gds`` of
this run and ended with ``SIGNOFF FAIL`` (21 checks passed). Its figures
were setup slack +61.4 ps, hold slack -1.8 ps, 100,090 um of wire and
62.7 mW. Routing, drc, lvs, placement, grid, equiv, parasitics, power,
macros and the bench passed. The checks below failed.

====================  ==========================================  ======================================
Item                  Figure                                      Cause
====================  ==========================================  ======================================
electrical            10 ports (``rev_ack_seq`` bits) meet        Flow: no port buffers. The clock
port_buffers          logic with no buffer                        tree stage now runs buffer_ports.
slack hold/func/FF    -1.8 ps, 3 endpoints (``rev_ack_seq`` to    Flow: the port budgets' reference
and hold/shift/FF     ``u_reverse_input.ack_seq``), 3.7 ps in     register differs between the flow's
                      all                                         two-corner session and sign-off's
                                                                  one-corner session (flow +5.7 ps).
                                                                  The hold margin is now 20 ps.
clocks slew/func/TT   65.5 ps against 60 ps, 7 of 1,851 clock     Flow: leaf clusters too large. They
and slew/shift/TT     pins (``u_xb_input.flit_data``)             now take at most 12 sinks in 30 um.
ir drop/VSS,          1.127% and 1.007% against 1.0%, at clock    Flow: the partition's grid (M5 and
drop/VDD              leaf buffers under the north SRAM row       M6 straps at 5.4 um) is too thin
                      (x 41 to 49 um, y 117 to 122 um)            there. Not changed in this run.
structure             20 unread inputs (``cfg_addr[1:0]``,        RTL: register bus bits that the
unread_input          ``cfg_wdata[31:16]`` and others)            partition never reads
gatesim               22 runs, synthesized and final netlists,    The top's ingress assertion
                      fail at time 0 with random initial state    ``buffer_no_overflow`` fires before
                                                                  reset; not a fault of the layout
rtl registers,        214 registers and 4 SRAM read enables       Not diagnosed. Equivalence (equiv)
macros                differ from the RTL in their next state     passed on the same netlists.
record                no row for gyre_link in runs/signoff.csv    A run with ``--record`` is needed
====================  ==========================================  ======================================

The three flow fixes named above were made after this run. Their rerun,
link_route_2, is described in section 6. The grid was not changed.

5 Not checked
=============

The flow times both corners in one session, where the fast corner's SIMPLE
library (a later release) groups its XOR and half adder arcs apart from the
slow one's, so those arcs are not timed at FF in the flow (STA-1111); sign-off
reads each corner alone. ASAP7 has one set of extraction rules, so the SPEF
views of the three corners are the same extraction. The SRAMs have no layout
in the kit and stay empty cells in the GDS. The kit has no antenna rules and
no diode, so antenna repair was left out and ``check_antennas`` found
nothing.

6 Rerun with the fixes (link_route_2)
=====================================

The rerun started from the same placed database with port buffers, a hold
margin of 20 ps and leaf clusters of at most 12 sinks within 30 um. It had
reached the third pass of detailed routing (353 violations after the second)
when it was stopped, so it has no extracted timing, GDS or sign-off. Its
figures are listed below, on estimated wires.

==================================  ==============================================
Figure                              Value
==================================  ==============================================
Port buffers                        339 input and 373 output BUFx2
Hold cells after the tree           2,509
After the tree, SS                  setup +49.4 ps, hold +41.6 ps
After the tree, FF                  setup +201.5 ps, hold +12.8 ps
Global route                        0 overflow, 17.25% usage
After global route, SS              setup +22.0 ps, hold +44.7 ps
After global route, FF              setup +223.2 ps, hold +20.3 ps
Cells (no taps or fill)             13,966, SLVT share 4.5%
==================================  ==============================================

The worst setup path at global route is the same in both runs, from
``u_xb_input.flit_vl[1]`` to ``u_egress_queue.last_flag[74]``, with 8 ps less
slack in the rerun. Its cause was not examined.

7 Third run with denser M5 straps (link_route_3)
================================================

The third run has the fixes of section 6 and M5 straps 2.7 um apart instead
of 5.4 um, for the drop under the north SRAM row. It ran from synthesis to
GDS with 8 threads (``make link-handoff THREADS=8`` in a build folder of its
own; detailed routing took 30 minutes), and the full sign-off ran on it with
``signoff run signoff/gyre_link.toml -D build=build/link2/gyre_link -j 6
--record``. The figures below are sign-off's, at 980 ps on extracted
parasitics.

=============================  =================  =================
Figure                         link_route         link_route_3
=============================  =================  =================
Setup, func, SS                +62.0 ps (flow)    +63.5 ps
Hold, func, FF                 -1.8 ps            +12.0 ps
Static IR drop, VSS            1.127%             0.576%
Static IR drop, VDD            1.007%             0.560%
Clock slew at TT, worst pin    65.5 ps (7 pins)   75.2 ps (6 pins)
Ports without a buffer         10                 0
Placed cells (no taps, fill)   12,430             14,014
SLVT share                     5.6%               4.5%
Utilization                    56%                57%
Power, workload at TT          n/r                62.8 mW (55.6 in SRAMs)
Sign-off checks passed         21                 26
=============================  =================  =================

Sign-off ended in SIGNOFF FAIL with two checks failing::

    FAIL  clocks       8 of 10 items passed, 266 s
            fail slew/func/TT: 75.241 ps (at most 60), u_xb_input.flit_data[198]$_DFF_P_/CLK; 6 of 1851 pins over
    FAIL  rtl          4 of 6 items passed, 866 s
            fail registers: 214 of 1579 registers' next states differ from the RTL: u_pause.timer[1][0], ...
            fail macros: 4 of 905 macro inputs differ from the RTL: u_egress_queue.g_slice[3].u_ram.u_macro/ren_in, ...

The leaf clusters of 12 sinks within 30 um made the worst clock pin slower
than before; the six pins over the limit are all ``u_xb_input`` flops under
the north edge. Most of the registers that ``rtl`` names are bits of the
unpacked arrays ``u_pause.timer`` (eight 17-bit timers) and
``u_registers.counter``. The flow's synthesis merges four words of such an
array into one row, so the netlist names the timers' bits
``u_pause.timer[0..1][0..67]``, while sign-off reads the RTL word by word
(``timer[0..7][0..16]``) and pairs registers by name. ``equiv`` proves the
final netlist equal to the synthesized one, and ``gatesim`` passes every
bench run on both netlists from three random starts and from all ones. The
SRAM read enables were not diagnosed. Both misses stand in signoff/pending;
the synthesis script is to keep register arrays out of memory inference.
DRC found no violation beyond the stock markers (16,465), LVS passed, and
coverage (100% of lines and branches) and mutants (28 of 30, and 20 of 20 in
control logic) passed on the partition's RTL.

8 Fourth run: register arrays and macro clock buffers (link_route_4)
====================================================================

The fourth run has two flow changes, both against the misses of section 7,
and the RTL of commit ``cbbf34f`` unchanged:

- Synthesis (``flow/scripts/synth.tcl``) maps every register array to flops
  with ``memory_collect`` and ``memory_map`` before ``synth``. The synthesis
  log of run link_route_3 shows the cause of the ``rtl`` miss: Yosys's memory
  pass shared the write ports of neighbouring words and widened seven arrays
  by four (``Widening base width of memory u_pause.timer ... by factor 4``,
  likewise ``u_window.newest_seq``, ``u_scheduler.queued`` and
  ``u_scheduler.read_position``), so the netlist named ``timer[3][16]`` as
  ``timer[0][67]``. The egress SRAM read enables followed from the same
  naming: Yosys merges the scheduler's ``read_enable`` register with
  ``u_transmit.request_new`` (both register ``issue_new``), whose inputs
  come from the misnamed scheduler arrays.
- The clock tree (``flow/scripts/cts.tcl``) gives each SRAM a clock buffer
  of its own, 2 um outside the macro edge nearest its clock pins, fed from
  the net above a register leaf of the right latency. In link_route_3 the
  SRAM pins were joined to register leaves directly: leaf
  ``clknet_leaf_36_clk_regs`` drove five ``u_xb_input`` flops, the
  ``u_transmit`` control SRAM 30 um away and both clock pins of egress
  slice 3, and its edge reached 75.2 ps at TT.

It ran from synthesis to the views with 4 threads (``make link-handoff
THREADS=4``, detailed routing 53 minutes on a loaded machine), and the full
sign-off with ``signoff run signoff/gyre_link.toml -j 4 --record``::

    SIGNOFF PASS gyre_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

=============================  =================  =================
Figure                         link_route_3       link_route_4
=============================  =================  =================
Synthesis cells                11,380             11,324
Setup, func, SS                +63.5 ps           +46.9 ps
Hold, func, FF                 +12.0 ps           +4.6 ps
Clock slew at TT, worst pin    75.2 ps (6 pins)   23.0 ps (none over)
Clock latency, mean at SS      246.6 ps           247.1 ps
Static IR drop, worst rail     0.58%              0.47%
Placed cells (no taps, fill)   14,014             13,655
SLVT share                     4.5%               3.2%
Utilization                    57%                57.5%
Power, workload at TT          62.8 mW            62.7 mW
Router's markers, last pass    0                  0 (3,326 after the first)
rtl                            214 registers and  pass; 32 CRC bits rest
                               4 SRAM inputs      on 64 random runs of
                               differ             20,000 cycles
Sign-off checks passed         26 and 2 failing   28, none failing
=============================  =================  =================

Setup fell by 16.6 ps. The worst placed path moved to the acknowledgment
window compare (``u_reverse_input.ack_seq`` to ``u_window.replay_pointer``),
which holds no array; its mapping changed with the rest of the netlist, which
was not examined further. Hold at FF fell to +4.6 ps; that path was not
examined, and flat timing has not run on this run's views. The figures are sign-off's, at 980 ps on extracted
parasitics; every figure on an SRAM path rests on the typical-only views and
is an estimate. The layout picture is ``pictures/link_route_4.png``.

9 Port budgets of the specification (link_route_4)
==================================================

The partition's constraints and sign-off configuration gave the top 40% of
the period at the ``xb_`` inputs, 50% at the ``cfg_`` ports and
``rst_sync_n``, and 40% at every port in shift mode, where the Gyre-LTX
Specification (section 7.4) gives 50%, 65% and 45.156%. They now take the
specification's shares (``constraints/gyre_link/func.sdc``, ``shift.sdc`` and
the ``[[timing.port]]`` entries of ``signoff/gyre_link.toml``); the ``lnk_``,
``rev_``, test and scan ports already took more than their shares. The
routed database of link_route_4, built with the old shares, was signed off
again with the new ones (``--only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)::

    PASS  slack        36 of 36 items passed, 90 s
    PASS  clocks       10 of 10 items passed, 173 s
    figures: period_ns=0.98 setup_slack_ns=0.046939 hold_slack_ns=0.00455 timed_endpoints=9482

Setup (+46.9 ps) and hold (+4.6 ps) are unchanged, since neither worst path
runs from a port. The partition's flow has not been rerun with the new
shares; the database stands as link_route_4 built it.
