======================
Gyre-LTX Design Review
======================

1 Method
========

The plan was reviewed before any design work by working concrete cases
through it step by step: traffic, resets, errors, limits and mode changes,
area and pin counts against the floorplan, and timing budgets across the
boundaries and corners. Every budget was recomputed. A case was kept only when
it could be shown to fail, and the plan was then fixed. Cases R1 to R12 come
from the first review, and cases C1 to C5 from a second reading of the fixed
plan. Cases S1 to S4 come from the review of the spare-cell plan
(section 3). Sections of the Gyre-LTX Specification give each fix in full.
Later work that changes the architecture is reviewed the same way.

2 Cases
=======

The cases, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With eight egress slots reserved per VL and no shared pool (depth 64),
       a VL sending 8-flit packets gets its eighth slot back about 14 cycles
       after the grant, so its link carries 8 flits in about 15 cycles. A paused VL
       that fills a shared pool does the same to the others.
     - high
     - Slot loop derived, seven cycles from grant to the slot's return, so a
       VL needs 15 slots. 16 slots reserved per VL, ``EGRESS_DEPTH`` = 128
       (Gyre-LTX Specification, section 2.2.4).
     - bench run workload (part with a paused VL)
   * - R2
     - The unordered pick read a one-cycle-old copy of the counters, so heads
       of different ports took the same link and were refused, and a refused
       head picked the same link again. Four ports could not keep four links
       busy.
     - high
     - One joint pick for the four ports per cycle on usable credit (limited
       by egress space, zero while paused, less grants not yet seen), in a
       rotation. A refused head leaves that link out. A refused ordered
       head picks again only when its flow holds nothing on its link, and
       its bucket then takes the new link. Credit counts only up to the
       head's length, and among links that can take the whole packet one
       that no other port uses comes first, then the port's current link,
       since it frees up in the same cycle as the port (Gyre-LTX
       Specification, section 2.1.4).
     - bench run workload (unordered part), flowset pipeline model
   * - R3
     - The round robin saw only requests that fit, so a stream of 2-flit
       packets kept the credit below 8 and starved an 8-flit head of an
       ordered flow, which blocked its whole port.
     - high
     - A request that does not fit masks other requests of its VL on that
       link until it fits (replaced by the blocked register of C4). The
       blocked head is not refused and stays on its link, the masked heads
       wait behind it, and only a link that has credited the VL records a
       blocked head, so no head waits on one that waits elsewhere and none
       waits on a link that never returns credit (Gyre-LTX Specification,
       section 2.2.2).
     - bench run fairness
   * - R4
     - The crossbar moved one flit per cycle from the grant and released the
       link at grant plus length. A ``valid`` gap inside a packet then lost
       or mixed flits.
     - high
     - The crossbar holds its select and drives ``xb_valid`` low while the
       port is empty. Link and port are released when the last flit leaves.
     - every bench run (random ``valid`` gaps inside packets)
   * - R5
     - The move guard missed the port's own head picked and not yet granted,
       and flits between the queue read and the replay buffer. With a small
       idle gap a later packet moved to another link and could arrive first.
     - high
     - Flits counted from the pick. ``cr_vl_busy`` covers a flit from dequeue
       to acknowledgment and reaches the F1 logic at most one cycle after the
       free report. Order then holds at every idle gap, 0 included, and the
       raise of ``IDLE_GAP`` to at least 4 is kept as a traffic setting.
     - flowset pipeline model, bench run ordered
   * - R6
     - An AXI read of a link register was forwarded on the register bus as a
       core reset started. The partition never answered and the AXI master
       hung.
     - high
     - Accesses to core-domain registers during a core reset, or in flight
       when it starts, complete with SLVERR. Either reset clears the bridge.
     - bench run core_reset
   * - R7
     - A core reset in mid-packet cleared the ingress logic while
       ``ingp_ready`` was still high, so a flit was accepted and lost, and the
       rest of the packet was taken as a new head.
     - high
     - Ready registers take the synchronized reset one cycle before the logic
       behind them. After a reset a port discards flits until ``first``. The
       same for the AXI ready outputs.
     - bench runs core_reset, axi_reset and reset_min
   * - R8
     - Credits and acknowledgments sent before a reset arrived after it and
       were added to cleared counters. A reset of the partner alone was not
       seen, so the partner got more credit than its buffer and NAKed every
       flit.
     - medium
     - ``revk_up`` added. A link runs only while ``lnkk_active`` and
       ``revk_up`` are high and ignores the reverse channel otherwise.
       Acknowledgments outside the window are ignored. ``lnkk_active`` stays
       low for longer than the longest round trip.
     - link protocol model, bench run restart
   * - R9
     - The partition's SRAMs need 344 um of upright edge and two 152 um side
       edges give 304 um. The replay SRAMs alone did not fit the south halves.
     - high
     - Replay SRAMs on the side edges from the south, egress SRAMs and the
       256x32 under the north edge in facing pairs. Partition first estimated
       at 102 um by 125 um.
     - partition trial placement
   * - R10
     - The 62 um top strip had 0.6 x 36.5 x 62 = 1,356 tracks for about
       1,380 wires, and the cut through an upright flowset SRAM about 830.
     - high
     - Strip about 90 um (87 um needed), outline about 440 um by 220 um,
       strip height set from the first global route.
     - top trial global route
   * - R11
     - The stage budget was given as 800 ps, but it is about 730 ps at
       941 ps. The flowset stage, SRAM to SRAM in one cycle, came about 40 ps
       short on RVT cells, more with a realistic slow-corner SRAM delay.
     - medium
     - Budget restated. Age threshold and new link per old link precomputed
       in F1. Flowset stage designed with the SRAM's delay raised by half.
     - placed timing at 941 ps and 980 ps
   * - R12
     - A per-link figure against 1,088 Gb/s could never pass.
     - low
     - The figure is ``throughput_gbps``, the four links together.
     - bench run workload
   * - C1
     - Flow X on VL1 and flow Y on VL2 shared a bucket on link 0. X1 was
       queued on link 0 with VL1 paused. After the idle gap Y1 found no VL2
       flit on link 0 and moved the bucket to link 1, and X2 then followed
       the bucket to link 1 and overtook X1.
     - high
     - The VL is three bits of the bucket index, so a bucket never serves two
       VLs.
     - bench run ordered, flowset pipeline model
   * - C2
     - After a link restart, flits granted before it were sent without
       credit. The counters were zeroed, which erased the debits, and the
       partner returned its whole buffer, so it could overflow.
     - high
     - While a link is not running, its credit counters are held at minus
       the VL's egress occupancy and nothing is granted on it. The partner
       returns only its free slots at a start, and these credits first cover
       the flits already granted.
     - bench run restart (the partner checks its buffer), link protocol model
   * - C3
     - A link restart in mid-packet sent the rest of the packet without its
       head.
     - high
     - At a link stop the rest of a partly sent packet is discarded through
       its last flit, including flits still arriving from the crossbar. Its
       slots are freed without returning credit, and the flits are counted.
       ``lnkk_active`` stays low while the discard is pending and for at
       least 256 cycles after every fall.
     - bench run restart, link protocol model
   * - C4
     - A request that did not fit held the link's round-robin pointer, so
       port 3 was starved while ports 1 and 2 took turns.
     - high
     - The pointer moves past every granted port. A separate blocked register
       holds the request that did not fit, masks only its VL on that link,
       and is granted first once it fits.
     - bench run fairness
   * - C5
     - Paused VLs kept their shared egress slots and halved the throughput of
       the other VLs, at depth 128 with 64 slots shared, or with one paused
       VL at depth 80.
     - high
     - 16 slots reserved per VL and no shared pool, so a paused VL holds only
       its own slots.
     - bench run workload (part with a paused VL)

3 Spare Cells
=============

The plan to add spare cells for metal-only changes was read with the
specification, the released flow and the sign-off tool's manual. Its cases,
fixes and the runs or tests that answer them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 28 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flip-flops with their clock pins tied are unclocked registers,
       which the final stage's setup check, sign-off's constrained check
       and the clock arrival script reject.
     - high
     - Spare flip-flops are on the level's clock and balanced as ordinary
       sinks, only their D, SI and SE are tied, and they stay out of the
       scan chains. The floorplan check's chain rule passes over
       ``spare_*``. The top's clusters in the south rows, where no clock
       runs, carry gates only.
     - final stages of both levels with the spares in, the sign-off of
       both levels at 980.4 ps (runs spares_1, mend_1 and mend_2; the top's
       in run mend_2), the floorplan check on the partition's placed
       database in CI, and the spare lines of the targets script
   * - S2
     - Spares placed after the post-route repair move neighbours and clock
       trunks in the router's pass, with nothing after it to repair the
       few picoseconds that the worst paths have.
     - high
     - Spares are created after global placement, so that legalization,
       the clock tree, routing and the post-route repair treat them as
       ordinary cells, and both levels are closed again on the new bases.
     - sign-off of both levels on the new bases: the partition passes
       (runs spares_1, mend_1 and mend_2) and the top passes after the
       mended post-route stage (run mend_2), and both levels pass at
       941.2 ps after their ECO rounds (run mend_3)
   * - S3
     - The frozen check's logic item cannot see a cell that drives nothing,
       so it cannot show the spares unchanged by the ECO rounds.
     - medium
     - The targets script compares every spare instance (master, place,
       orientation and pin nets) between each level's base and second-bin
       databases, and every spare's name and master with the level's
       placed database.
     - the spare lines of the targets script in both bins, shown to fail
       on ``tests/cases/spare_cluster_removed.tcl`` and
       ``tests/cases/spare_moved.tcl``
   * - S4
     - An exception row for the sign-off tool would leave the verdict open,
       and a release run accepts nothing open.
     - medium
     - Spares are built as the tool's manual describes (inputs tied, gates
       and ties dont_touch, flip-flops free), with no new pending row.
     - the release runs of all four configurations on the new bases,
       which have not run
