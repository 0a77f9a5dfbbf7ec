=====================================
Gyre-LTX Interface and Register Guide
=====================================

1 Overview
==========

Gyre-LTX takes packets on four 256-bit ingress ports (``ing0_`` to ``ing3_``)
and sends them on four links (``lnk0_`` to ``lnk3_``), one flit per link per
cycle, under hop-by-hop credits for eight virtual lanes (VLs) on each link.
Each link has a reverse channel (``rev0_`` to ``rev3_``) that carries the link
partner's credits, acknowledgments and pause requests. Registers are reached
over an AXI4-Lite slave port (``axi_``). All ports except the resets are
synchronous to ``clk``, or to ``axi_clk`` for the AXI4-Lite port.

This guide gives what is seen at the ports and registers. The plan and the
derivations of the sizes are in the Gyre-LTX Specification.

2 Top-Level Ports
=================

The ports of ``gyre_ltx`` are listed below by interface. ``p`` and ``k`` run
from 0 to 3. Timing budgets are given in the Gyre-LTX Specification,
section 7.

==========================  ====  =====  ==================================================
Port                        Dir   Width  Description
==========================  ====  =====  ==================================================
``clk``                     in    1      Core clock, 1.02 GHz base bin, 1.0625 GHz final
``rst_n``                   in    1      Core reset, active low, asynchronous assertion
``axi_rst_n``               in    1      AXI4-Lite domain reset, active low, asynchronous
``clk_half_en``             in    1      Phase of ``axi_clk`` from the chip clock controller
``scan_en``                 in    1      Scan shift enable
``test_mode``               in    1      Test mode, held high in scan shift
``scan_in``                 in    20     Scan chain inputs
``scan_out``                out   20     Scan chain outputs
``ingp_valid``              in    1      Flit valid
``ingp_ready``              out   1      Port can accept a flit
``ingp_data``               in    256    Flit data
``ingp_first``              in    1      First flit of a packet
``ingp_last``               in    1      Last flit of a packet
``ingp_hdr``                in    64     Header sideband, valid with the first flit
``lnkk_valid``              out   1      Flit valid
``lnkk_data``               out   256    Flit data
``lnkk_vl``                 out   3      Virtual lane of the flit
``lnkk_first``              out   1      First flit of a packet
``lnkk_last``               out   1      Last flit of a packet
``lnkk_seq``                out   12     Link sequence number
``lnkk_crc``                out   32     CRC-32 of the flit
``lnkk_active``             out   1      Transmitter ready for the link to run
``revk_up``                 in    1      Partner's receiver ready
``revk_credit``             in    8      One credit returned for each VL whose bit is set
``revk_ack_valid``          in    1      Acknowledgment valid
``revk_ack_seq``            in    12     Sequence number acknowledged, cumulative
``revk_nak``                in    1      Negative acknowledgment, with ``ack_valid``
``revk_pause_valid``        in    1      Pause request valid
``revk_pause_mask``         in    8      Priorities that the request sets
``revk_pause_quanta``       in    16     Pause time in 512-bit-time quanta
``axi_awvalid``             in    1      Write address valid
``axi_awready``             out   1      Write address ready
``axi_awaddr``              in    12     Write byte address
``axi_awprot``              in    3      Protection type, ignored
``axi_wvalid``              in    1      Write data valid
``axi_wready``              out   1      Write data ready
``axi_wdata``               in    32     Write data
``axi_wstrb``               in    4      Write byte strobes
``axi_bvalid``              out   1      Write response valid
``axi_bready``              in    1      Write response ready
``axi_bresp``               out   2      Write response
``axi_arvalid``             in    1      Read address valid
``axi_arready``             out   1      Read address ready
``axi_araddr``              in    12     Read byte address
``axi_arprot``              in    3      Protection type, ignored
``axi_rvalid``              out   1      Read data valid
``axi_rready``              in    1      Read data ready
``axi_rdata``               out   32     Read data
``axi_rresp``               out   2      Read response
==========================  ====  =====  ==================================================

3 Ingress Ports
===============

3.1 Handshake
-------------

A flit is transferred at a rising edge of ``clk`` at which ``ingp_valid`` and
``ingp_ready`` are both high. ``ingp_ready`` is driven from a register and may
fall while ``ingp_valid`` is high. ``ingp_valid`` may fall in any cycle, also
while its flit waits for ``ingp_ready``.

A packet has two to eight flits. Its first flit has ``first`` set and its last
flit has ``last`` set. A port carries one packet at a time, so the next
``first`` follows a ``last``. After a core reset a port discards every flit
until one arrives with ``first`` set. The sideband is read only with a
``first`` flit. A packet whose header length differs from its flit count or
lies outside 2 to 8, or a ``first`` inside a packet, is a protocol error of
the sender, and the block's behaviour is then undefined.

3.2 Header sideband
-------------------

The header sideband carries the fields below. It is consumed at the ingress
port and is not sent on the link.

=========  ===========  ==============================================
Bits       Field        Meaning
=========  ===========  ==============================================
[2:0]      ``vl``       Virtual lane of the packet
[6:3]      ``length``   Flits in the packet, 2 to 8
[63:7]     ``flow``     Flow key, 57 bits
=========  ===========  ==============================================

3.3 Flow hashing and link choice
--------------------------------

Each ingress port has a flowset table of 1,024 buckets. The bucket index is
``{vl, h}``, where ``h`` is a 7-bit hash. ``x = flow ^ {seed[24:0], seed[31:0]}``
with ``seed`` from ``HASH_SEED``, and ``h`` is the exclusive OR of the nine
7-bit fields ``x[6:0]``, ``x[13:7]`` and so on up to ``x[56:56]`` padded with
zeros. Because the VL is part of the index, a bucket never serves two VLs.

A bucket holds a valid bit, the link last used and a 13-bit last-seen time
taken from a timestamp that counts core cycles and wraps at 8,192. For a VL
whose bit is set in ``ORDERED_VL``, a packet is sent on the bucket's link
unless the bucket is invalid, or both of these hold:

1. ``(now - last_seen) mod 8192`` is greater than the effective idle gap, and
2. the old link holds no flit of that VL: none picked for it and not yet
   queued, none queued, and none sent and not yet acknowledged.

In those cases the packet takes the link that the adaptive pick of the
Gyre-LTX Specification, section 2.1.4, chooses by usable credit. The
effective idle gap is ``IDLE_GAP``, raised to 4 when it is programmed lower.
A bucket idle for longer than the wrap can appear recent, and its flow then
stays on its link, which keeps order.

A packet of an ordered VL that the allocator refuses on its link (Gyre-LTX
Specification, section 2.2.2) takes another link of the adaptive pick if its
flow holds nothing on the old link, because its bucket was invalid or moved,
or because the old link holds no granted flit of its VL. The bucket then
names the new link. Otherwise the packet waits for its link.

A packet of any other VL takes the link of the adaptive pick. Packets of one
flow (one ingress port, one VL and one flow key) of an ordered VL leave the
block in arrival order. Packets of other VLs may be reordered.

3.4 Ready and throughput
------------------------

A port accepts one flit in every cycle while its packets find credit and
egress space, including back to back packets of two flits. It can miss a few
cycles after one of its ordered packets takes a new link on a refusal
(section 3.3), while its flowset table takes the change. ``ingp_ready`` is
low from the first edge of a core reset until the flowset tables are cleared
(section 6.2).

4 Link Transmitter
==================

4.1 Link flits
--------------

A flit is sent in each cycle in which ``lnkk_valid`` is high. The fields are
valid only in such a cycle.

=============  ======================================================
Field          Meaning
=============  ======================================================
``data``       Flit data, as received at the ingress port
``vl``         Virtual lane of the packet
``first``      First flit of a packet
``last``       Last flit of a packet
``seq``        Sequence number, 0 after each link start, wraps at 4,096
``crc``        CRC-32 of the flit (section 4.2)
=============  ======================================================

The flits of a packet leave in order. Packets do not interleave on a link,
but idle cycles can occur inside a packet when its flits arrive late. Every
new flit gets the next sequence number. A replayed flit carries the sequence
number and CRC that it had when first sent.

4.2 CRC
-------

``crc`` is computed over the 273-bit message
``{seq[11:0], vl[2:0], first, last, data[255:0]}``, taken from its most
significant bit, with the CRC-32 generator polynomial 0x04C11DB7, a register
that starts at 0xFFFFFFFF, no bit reflection, and a final exclusive OR with
0xFFFFFFFF.

4.3 Link state
--------------

The link runs while ``lnkk_active`` and ``revk_up`` are both high, as sampled
at the partition's input register. While the link is not running, no flit is
sent and ``revk_credit``, ``revk_ack_valid``, ``revk_nak`` and
``revk_pause_valid`` are ignored, and such an acknowledgment is not counted in
``ACKS_IGNORED``.

``lnkk_active`` is high while the link is enabled (``CTRL.ENABLE``) and the
core is out of reset, except in the cases below:

- after a core reset, until the edge that section 6.2 gives;
- while the rest of a cut packet is being discarded;
- for 257 cycles after every fall.

When the link stops while a packet is partly sent, the packet's remaining
flits, including those still arriving from the crossbar, are discarded
through its ``last`` flit and counted in ``FLITS_DISCARDED``. The flits of
other packets in the egress queue are kept.

Each time the link starts to run:

- sequence numbers restart at 0;
- every unacknowledged flit is discarded and counted in ``FLITS_DISCARDED``;
- the packets in the egress queue are sent in order;
- all pause timers are cleared.

The link partner must keep the rules below.

- It treats every start as a fresh link and expects sequence number 0.
- After its own reset it holds ``revk_up`` low for longer than the link
  round trip.
- The link round trip is shorter than 256 cycles. It runs from a change of
  ``lnkk_active`` at the pin to the arrival at the ``revk_`` pins of the last
  response that the partner sent before it saw the change. Credits and
  acknowledgments of an earlier run then arrive while they are ignored.
- It drops every flit whose sequence number is not the one that it expects.
  A flit that it has already accepted, such as a replayed one, is dropped
  without a NAK.
- With ``ACK_TIMEOUT`` = 0, it NAKs every other flit that it drops. Otherwise
  a replayed flit that arrives corrupted again is never replayed, and the
  link stalls.
- It returns credits as section 4.4 states.

4.4 Credits
-----------

The partner returns one credit of VL ``v`` in each cycle in which
``revk_credit[v]`` is high. At each start it returns one credit for each free
slot of its receive buffer for that VL, and after that one credit for each
slot that it frees. It may hold up to 255 credits for each VL. Its receive
buffer must hold at least one packet of the longest length, 8 flits, for
each VL it credits, since a head that waits for credit on a link holds that
link's VL until it fits (Gyre-LTX Specification, section 2.2.2). Its receive
buffer for each VL never shrinks from one start to the next.

The block holds a credit counter for each link and VL, which the partner's
credits raise and grants lower by the packet length. A packet is granted only
when the counter is at least its length, and never while the link is not
running. Flits granted before a stop and sent after the next start are
covered by the credits returned after that start, so the partner never
receives more flits of a VL than it has free slots. A credit reaches the
counter 4 cycles after it is sampled at the ``revk_credit`` pin.

4.5 Acknowledgments and replay
------------------------------

``revk_ack_seq`` with ``revk_ack_valid`` acknowledges every flit up to and
including that sequence number. An acknowledgment is in the window when
``(ack_seq - oldest + 1) mod 4096`` is at most the number of unacknowledged
flits, where ``oldest`` is the oldest unacknowledged sequence number. An
acknowledgment outside the window is ignored and counted in
``ACKS_IGNORED``.

With ``revk_nak`` also high, the acknowledgment is applied, and the link then
replays every flit still unacknowledged, from the oldest, before any new flit.
A NAK outside the window is ignored like an acknowledgment. ``revk_nak``
without ``revk_ack_valid`` has no effect.

A timeout counter counts the cycles without acknowledgment, restarts at zero
on every acknowledgment in the window and stops at 65,535. The count stays at
zero while no flit is unacknowledged, during a replay and while the link is
not running, so it starts afresh at every link start. When the count reaches
``ACK_TIMEOUT`` or is already above it, the link replays from the oldest
unacknowledged flit, so a value written below the cycles already waited
replays at once. ``ACK_TIMEOUT`` = 0 turns the timeout off. A timeout in the
cycle of an acknowledgment in the window is still counted in ``TIMEOUTS``,
and replays the flits that the acknowledgment leaves, which may be none. A
NAK during a replay restarts the replay from the oldest unacknowledged flit.
The replay buffer holds 256 flits, and while 256 flits are unacknowledged no
new flit is sent. A replay runs to its end even when acknowledgments overtake
it, so the partner can receive flits that it has already acknowledged and
drops them (section 4.3). A flit counts as unacknowledged from the cycle it
leaves the egress queue, up to three cycles before it appears at the pins.

4.6 Pause
---------

A pause request with ``revk_pause_valid`` sets, for each priority ``v`` whose
bit is set in ``revk_pause_mask``, a timer of ``2 x revk_pause_quanta``
cycles (a quantum is 512 bit times, two flit times). A quanta of 0 ends the
pause. VL ``v`` uses priority ``v``. While its timer runs, a VL starts no new
packet. A packet already started is finished, and replays are not paused.

The reaction times at the link pins are listed below, in cycles from the edge
that samples the event to the edge at which the partner samples the flit. A
replay that would directly follow a new flit at the pins starts one cycle
later.

=====================================  ==================================  =====================
Event                                  Effect at the ``lnkk_`` pins        Cycles
=====================================  ==================================  =====================
NAK at the ``revk_`` pins              First replayed flit                 6
Pause request at the ``revk_`` pins    First packet start of the VL that   6
                                       it holds back
Pause request at the ``revk_`` pins    Earliest next packet of the VL,     2 x quanta + 6
                                       once its timer ends
First unacknowledged flit at the       First flit of the timeout replay    ``ACK_TIMEOUT`` + 2
``lnkk_`` pins, with no
acknowledgment after it
=====================================  ==================================  =====================

5 Registers
===========

5.1 Address map
---------------

The AXI4-Lite port decodes a 12-bit byte address. Registers are 32 bits wide
and word aligned. The map is shown below.

=================  ======================  =============================
Address            Block                   Domain
=================  ======================  =============================
0x000 to 0x0FF     Top registers           ``axi_clk``, except ``STATUS``
0x100 to 0x1FF     Link 0 registers        ``clk``
0x200 to 0x2FF     Link 1 registers        ``clk``
0x300 to 0x3FF     Link 2 registers        ``clk``
0x400 to 0x4FF     Link 3 registers        ``clk``
0x500 to 0xFFF     Not mapped              DECERR
=================  ======================  =============================

An unused address inside a block reads as zero, ignores writes and responds
OKAY, except as section 5.4 states for a link block during a core reset.
Registers in the ``axi_clk`` domain honour ``axi_wstrb``. Link registers are
written whole, whatever ``axi_wstrb`` holds.

5.2 Top registers
-----------------

The top registers are listed below. Fields not named read as zero.

========  ==============  ======  ===========  ==============================================
Offset    Register        Access  Reset        Fields
========  ==============  ======  ===========  ==============================================
0x000     ``ID``          RO      0x4C545801   Block identifier
0x004     ``STATUS``      RO      0x00000001   [0] ``SWEEP``: tables being cleared.
                                               [7:4] ``LINK_UP``: link k running
0x008     ``HASH_SEED``   RW      0x00000000   [31:0] Hash seed
0x00C     ``ORDERED_VL``  RW      0x0000000F   [7:0] VLs that keep flow order
0x010     ``IDLE_GAP``    RW      0x00000040   [12:0] Idle gap in core cycles
========  ==============  ======  ===========  ==============================================

``HASH_SEED``, ``ORDERED_VL`` and ``IDLE_GAP`` are copied into the core
domain in every cycle of a core reset, and are held there while the core
runs. A new value therefore takes effect at the next core reset, and a
register write or an AXI reset never moves a flow in mid-traffic.
``IDLE_GAP`` reads back as written, while its core copy is raised to 4 when
the value is below 4 (section 3.3).

5.3 Link registers
------------------

Each link has the registers below at its base address. Fields not named read
as zero. The counters (WC) are 32 bits, wrap, are not changed by a read, and
are cleared by a write of any value. When a counter is written in the same
cycle as an event that it counts, the clear wins and the event is not
counted.

========  ====================  ======  ===========  ============================================
Offset    Register              Access  Reset        Fields
========  ====================  ======  ===========  ============================================
0x00      ``CTRL``              RW      0x00000001   [0] ``ENABLE``: drive ``lnk_active``
0x04      ``ACK_TIMEOUT``       RW      0x00000400   [15:0] Acknowledgment timeout in
                                                     cycles (section 4.5)
0x08      ``STATUS``            RO      0x00000000   [0] ``UP``: link running.
                                                     [1] ``REPLAY``: replay in progress.
                                                     [24:16] ``UNACKED``: 0 to 256
0x0C      ``PAUSED``            RO      0x00000000   [7:0] VLs paused
0x10      ``TX_FLITS``          WC      0x00000000   New flits sent
0x14      ``REPLAY_FLITS``      WC      0x00000000   Flits replayed
0x18      ``NAKS``              WC      0x00000000   NAKs accepted
0x1C      ``TIMEOUTS``          WC      0x00000000   Acknowledgment timeouts
0x20      ``ACKS_IGNORED``      WC      0x00000000   Acknowledgments outside the window
0x24      ``FLITS_DISCARDED``   WC      0x00000000   Flits discarded at link stops and starts
========  ====================  ======  ===========  ============================================

5.4 AXI4-Lite behaviour
-----------------------

The slave handles one access at a time. It accepts a write when
``axi_awvalid`` and ``axi_wvalid`` are both high, asserting ``axi_awready``
and ``axi_wready`` together. When a read and a write could both start in the
same cycle, the write goes first. Responses are OKAY, SLVERR or DECERR:

- an access to an address of 0x100 to 0x4FF, unused ones included, or to
  ``STATUS`` completes with SLVERR when its response would be given while the
  core domain is in reset, or when a core reset started while it was in
  flight, and a write then has no effect;
- an access to an address of 0x500 or above completes with DECERR.

Read data is zero with SLVERR and DECERR. Address bits [1:0] are ignored.
``axi_rdata`` and ``axi_rresp`` hold the last read response while
``axi_rvalid`` is low, ``axi_bresp`` holds the last write response while
``axi_bvalid`` is low, and all three are zero from the second ``axi_clk``
edge of an AXI reset until the next response.

6 Clocks and Resets
===================

6.1 Clocks
----------

``axi_clk`` is ``clk`` passed by a clock gate on every second cycle.
``clk_half_en`` is registered, and a pulse passes only when the registered
input is high and the gate passed no pulse in the previous cycle, so no two
consecutive pulses pass. The chip drives ``clk_half_en`` high in every second
cycle. In scan shift (``test_mode`` high) the gate passes every pulse. During a
core reset the gate follows the registered phase only, so ``axi_clk`` keeps
running while ``clk_half_en`` alternates, and stops if it is held high.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The effects of each reset alone are listed below.

=============  =====================  ==========================================================
Reset          Minimum length         Effect
=============  =====================  ==========================================================
``rst_n``      8 ``clk`` cycles       Clears the ingress ports, flowset pipeline, allocator,
                                      credit counters, crossbar, egress queues, transmit and
                                      replay state and the link registers. Packets in flight
                                      are lost. ``ingp_ready`` falls at the first edge, and
                                      ``lnkk_active`` and ``lnkk_valid`` are low from the
                                      third edge, after the partition's own reset register.
                                      Counted from the first ``clk`` edge that samples
                                      ``rst_n`` high (edge 0), ``ingp_ready`` is first
                                      sampled high at edge 260, after the table sweep, and
                                      ``lnkk_active`` at edge 261. AXI-domain registers keep
                                      their values. Accesses to core-domain registers
                                      complete with SLVERR (section 5.4).
``axi_rst_n``  8 ``clk`` cycles       Returns the top registers to their reset values and
                                      clears the register bus bridge. The AXI ready and
                                      valid outputs are low from the first ``axi_clk`` edge
                                      of the reset until after its release. The core
                                      domain, its copies of the configuration and the link
                                      registers are unaffected.
=============  =====================  ==========================================================

The minimum lengths cover the two-stage synchronizers, one edge of
``axi_clk`` with the core reset seen by the AXI domain, and the partition's
own reset register. No port accepts a transfer while the logic behind it is
in reset. Ready outputs are registered, so an AXI4-Lite access presented in
the first cycle after ``axi_rst_n`` or ``rst_n`` is released is accepted a
few cycles later, and the ingress ports accept flits once the sweep ends.

7 Partition Ports
=================

The link partition ``gyre_link`` has the ports below. Its ``lnk_`` and
``rev_`` ports are those of the top without the index.

=====================  ====  =====  ===================================================
Port                   Dir   Width  Description
=====================  ====  =====  ===================================================
``clk``                in    1      Core clock
``rst_sync_n``         in    1      Synchronized core reset from the top
``scan_en``            in    1      Scan shift enable
``test_mode``          in    1      Test mode
``scan_in``            in    4      Scan chain inputs
``scan_out``           out   4      Scan chain outputs
``xb_valid``           in    1      Flit from the crossbar valid
``xb_data``            in    256    Flit data
``xb_vl``              in    3      Virtual lane
``xb_first``           in    1      First flit of a packet
``xb_last``            in    1      Last flit of a packet
``cr_up``              out   1      Link running
``cr_credit``          out   8      Partner credits, one per VL
``cr_free_valid``      out   1      One egress slot freed
``cr_free_vl``         out   3      VL of the freed slot
``cr_vl_busy``         out   8      VL has a flit between dequeue and acknowledgment
``cr_paused``          out   8      VL paused
``cfg_req``            in    1      Register request, one cycle
``cfg_we``             in    1      Write
``cfg_addr``           in    8      Byte address
``cfg_wdata``          in    32     Write data
``cfg_ack``            out   1      Register response, one cycle
``cfg_rdata``          out   32     Read data, valid with ``cfg_ack``
=====================  ====  =====  ===================================================

``cfg_ack`` follows ``cfg_req`` by exactly two cycles. ``xb_first`` and
``xb_last`` are low when ``xb_valid`` is low. ``cr_up`` and ``cr_credit``
leave on paths of equal latency, as do ``cr_free_valid`` and ``cr_vl_busy``,
so the top sees a flit leave the queue and become busy in the same cycle. A
slot is freed when its flit is dequeued, whether it is sent or discarded
after a link stop.
