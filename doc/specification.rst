======================
Gyre-LTX Specification
======================

1 Overview
==========

Gyre-LTX is the transmit side of one scale-up endpoint of the training
accelerator. It accepts packets on four 256-bit ingress ports and sends them
on four links, one 256-bit flit per link per cycle, under hop-by-hop credits
for eight virtual lanes (VLs) on each link. Flows of an ordered VL keep their
packet order, and packets of an unordered VL are spread over the links by
credit. Each link gives every flit a sequence number and a CRC-32 and keeps it
for replay until the link partner acknowledges it.

The block is built in the two levels listed below. Each level has its own
sign-off configuration, and the top is also timed flat.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Module
     - Instances
     - Contents
   * - ``gyre_ltx``
     - 1 (top)
     - Reset synchronizers, ``axi_clk`` gate, AXI4-Lite slave and top
       registers, register bus bridge, core-domain configuration copies, and
       ``ltx_datapath``: the ingress ports, four flowset tables, pick,
       allocator with its credit, occupancy and guard counters, and the 4x4
       crossbar.
   * - ``gyre_link``
     - ``u_link0`` to ``u_link3``
     - Egress queue, scheduler, pause, sequence numbers, CRC-32, replay
       buffer and link registers of one link. Hardened once, placed four
       times, with no parameter overridden at instantiation.

The block ships in two speed bins. The first runs at 1.02 GHz (980.4 ps). The
second runs at 1.0625 GHz (941.2 ps) and is reached by timing ECO on the
routed databases of the first (section 10). The RTL and the floorplan are
designed for 941.2 ps, and the base flow runs at 980.4 ps. At 941.2 ps the
four links carry 4 x 256 bits x 1.0625 GHz = 1,088 Gb/s.

What is seen at the ports and registers is given in the Gyre-LTX Interface
and Register Guide. This document gives the design behind it, with the
derivation of its sizes and budgets.

2 Data Flow and Pipeline
========================

A packet passes the stages below. Cycles count core clock edges from the edge
at which the packet's first flit is registered at its ingress port (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 8 12 72

   * - Stage
     - Level
     - Cycles
     - Work
   * - F0
     - top
     - 1 or more
     - Flit and header sideband registered beside the north pins and written
       into the port's four-flit ingress buffer. A head waits here while its
       port's ingress buffer is full, a head of the port is in F2, two heads
       of the port wait for a grant, or the port writes a bucket change into
       its table (section 2.1.4). Its F1 is the cycle that ends at the edge
       that admits it.
   * - F1
     - top
     - 1
     - Bucket index from flow key, VL and seed. Flowset SRAM read issued.
       Age threshold, and the new link for each possible old link,
       precomputed from the guard.
   * - F2
     - top
     - 1
     - Pick. Bucket selected from the row, age test, move decision from the
       F1 choices, guard count raised, bucket write issued at the end of the
       cycle.
   * - F3
     - top
     - 1 or more
     - Allocate. Credit and egress space check, grant, debit, crossbar select
       registered at edge 3. A refused head waits here or is picked again
       (section 2.1.4).
   * - X
     - top
     - 1 per flit
     - Flit from the ingress buffer through the 4:1 multiplexer of the granted
       link into the crossbar output register above partition ``k``. The
       first flit is registered at edge 4.
   * - P0
     - link
     - 2
     - Flit registered beside the partition's north pins (edge 5), then
       written into the ring of its VL (edge 6).
   * - P1
     - link
     - 1 per flit
     - Dequeue (edge 7 at the earliest), VL scheduling and pause, replay
       multiplexer, sequence number, CRC-32, registered link output.

The flowset SRAM is single-ported. A head reads its row at the edge that ends
F1 and writes it at the edge that ends F2. Heads of one port are at least two
cycles apart, because a packet has at least two flits, so the next head reads
at the edge after the write and no bypass is needed.

A grant connects one port to one link until the packet's last flit has left
the ingress buffer. When the network drops ``ingp_valid`` inside a packet, the
crossbar keeps its select and drives ``xb_valid`` low, and the partition sends
idle cycles inside the packet on its link. The port and the link are released
in the cycle in which the last flit passes the crossbar, and the allocator may
grant the link again in that same cycle, so packets follow each other on a
link without an idle cycle.

Each port streams one packet at a time. The header sideband is consumed at the
ingress port and is not sent on the link. The ingress buffer holds four flits,
the number that arrive between a head's F0 and the cycle in which its first
flit leaves.

2.1 Flowset Table and Move Rule
-------------------------------

2.1.1 Table layout
~~~~~~~~~~~~~~~~~~

Each ingress port has a flowset table of 1,024 buckets in one 256x64 SRAM, four
16-bit buckets to a row. The bucket index is ``{vl[2:0], h[6:0]}``, where ``h``
is the 7-bit hash of the flow key and seed given in the Gyre-LTX Interface and
Register Guide, section 3.3. Each VL therefore owns 128 buckets in 32 rows,
and a bucket never serves two VLs. The fields are listed below.

=====================  ================  =======================================
Field                  Bits              Content
=====================  ================  =======================================
Row address            index[9:2]        One of 256 rows
Bucket in row          index[1:0]        Bucket ``b`` is row bits [16b+15:16b]
Valid                  bucket [15]       Bucket holds a link
Link                   bucket [14:13]    Link last used
Last seen              bucket [12:0]     Timestamp of the last pick, mod 8,192
=====================  ================  =======================================

Every pick writes its bucket with the valid bit set, the chosen link and the
timestamp of its F2 cycle. After a core reset a sweep writes zero into the 256
rows of the four tables in 256 cycles, and every ``ingp_ready`` and
``lnkk_active`` stays low until the sweep ends.

2.1.2 Move rule
~~~~~~~~~~~~~~~

A head of an ordered VL stays on its bucket's link unless the bucket is
invalid, or both of these hold at its F2:

1. ``(now - last_seen) mod 8192`` is greater than the effective idle gap, and
2. the old link holds no flit of that VL.

In either case the head takes a link from the adaptive pick (section 2.1.4)
and the bucket is written with it. Condition 2 is taken from the guard, made
of the three sources below, which together cover a flit from its pick to its
acknowledgment. Because a VL is either ordered or unordered for as long as the
core runs, every flit that they count on an ordered VL belongs to an ordered
head.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Source
     - Counts
     - From
     - Until
   * - Heads picked for the link and not yet granted, at the top
     - Flits of the VL
     - The pick (F2)
     - The grant
   * - Occupancy of the link and VL, at the top (section 2.2.4)
     - Flits of the VL
     - The grant
     - The free report reaches the top (dequeue)
   * - ``cr_vl_busy[v]`` of the partition
     - Any flit of VL ``v``
     - Dequeue
     - Acknowledgment, or discard at a link start

The free report and the busy report leave the partition's output register in
the same cycle on paths of equal latency, and the top registers the busy
report once as the occupancy counter registers the free report, so a flit
passes from the occupancy to the busy bit without a gap. ``cr_vl_busy`` may
reach the F1 logic at most one cycle after the free report of the same
dequeue. With two cycles, a following head can see neither the occupancy nor
the busy bit and move. Unacknowledged flits are included because a replay on
the old link could otherwise deliver an earlier packet after a later one sent
on the new link.

2.1.3 Least idle gap
~~~~~~~~~~~~~~~~~~~~

Condition 2 keeps order by itself, because every flit ahead of a head on the
old link is in the guard at the moment the head's move is decided. The guard
is read in F1, and a head enters it at the edge that ends its F2. Heads of one
port reach F1 at least two cycles apart, so a following head of the same
bucket always reads a guard that holds its predecessor. The flowset pipeline
model shows that order holds at every idle gap, 0 included, so the least
legal idle gap is 0 and the age test adds nothing to order.

The hardware still raises a programmed ``IDLE_GAP`` below 4 to 4, as the
Gyre-LTX Interface and Register Guide, section 3.3, states. This is a traffic
setting that limits how often a flow changes link, and order does not need
it.

2.1.4 Adaptive pick
~~~~~~~~~~~~~~~~~~~

A head of an unordered VL never uses the table and takes its link from the
adaptive pick. Usable credit of link ``k`` for VL ``v`` is the smaller of the
credit counter and the free egress slots (16 minus the occupancy), less the
flits, of any VL, granted on link ``k`` that the pick's registered copy of the
counters does not yet hold, and less the flits, of any VL, of heads already
queued for link ``k`` and not yet granted. The current link of a port is the
link of its newest head that is queued for the allocator, or else the link on
which the port is sending a packet. For a head of length ``L``, the links are
ranked by the keys below, each key deciding only between links that are equal
in the keys above it.

1. The link is running (``cr_up``), ``v`` is not paused on it
   (``cr_paused``), and its partner has returned credit for ``v`` since the
   link started.
2. The link has not refused the head.
3. More usable credit, counted only up to ``L``. Every link that can take the
   whole packet is equal in this key. The port's current link is judged on
   its credit counter less the flits of queued heads, without the egress
   slots.
4. No other port is sending on the link or has a head queued for it.
5. The link is the port's current link (a new head only).
6. The link was not taken by the joint pick in the last cycle.
7. The link was not taken by the joint pick in the cycle before.
8. The link nearest the port's index, counting from link ``p`` upward
   modulo 4.

A head therefore takes the link with the most credit whenever no link can
take its whole packet, because credit beyond ``L`` does not help that packet.
Among the links that can, a link that no other port uses comes first, so two
ports that share a link move apart as soon as another link can take the
packet. Among the links that no other port uses, the current link comes
first, because it becomes free in the cycle in which the port does, so a port
whose packets follow each other onto a link keeps it busy without an idle
cycle. With usable credit ranked after keys 6 and 7 and counted in full, a
head was often sent to a link that was still sending another port's packet
while the link that its own port had just freed stayed idle. The bench run
workload (seed 1) then measured 935.2 Gb/s in its unordered window, and a
trace of that run showed 1,046 of the window's 1,150 idle link cycles spent
in this way. With the keys above the same run measures 1,088.2 Gb/s with no
idle link cycle in the window. The current link is judged without its egress
slots because the port's own packet holds them when the pick is made, and
the slot loop (section 2.2.4) returns them before the next head is granted.
A link whose partner has never credited ``v`` is ranked with the links that
do not run, because a head sent there can only be refused.

The pick is one decision for the four ports in each cycle. Waiting heads are
taken in a rotation that advances by one port in every cycle in which a head
is picked. Each takes its best link that no head ahead of it took, leaving out
a link taken in the last cycle while more of its live links (key 1) were not
taken in the last cycle than there are heads ahead of it. When that link is
worse in keys 1 to 3 than the head's best link over all keys (it is not live,
refused the head, or cannot take the whole packet while another link can),
the head takes its best link instead, even when a head ahead of it took that
link, and the allocator grants the heads that share a link in turn. The link
passed over still counts as taken for the heads behind it.

An ordered head that moves, or whose bucket is invalid, takes its port's own
best link, not the link of the joint pick, because the bucket write issued
in F2 needs the link at the start of F2. That link is registered at the end
of F1 behind the ranking, so it is ranked by keys 1, 2, 6 and 7, then by
more usable credit counted in full, then by key 8, and leaves out keys 3 to
5. Such a head takes no part in the joint pick in its F1, so an unordered
head picked in the same cycle or the next can take its link, and it counts
for other ports' key 4 once it is queued for the allocator, after its F2.

A head refused by the allocator is picked again by the joint pick, without
the link that refused it, and makes no request from the refusal until it
holds the new link. An ordered head is picked again only when its flow holds
nothing on its link, because the head moved or found its bucket invalid at
its F2, or because the link holds no granted flit of its VL (occupancy zero,
no grant of the VL in the last cycle, and no dequeued flit of the VL awaiting
acknowledgment, which is the guard of section 2.1.2 without its queued
heads). Otherwise it keeps its link, since the flits of its flow on that link
must leave first. A head that waits behind a blocked head, or is itself
blocked (section 2.2.2), is not refused and keeps its link.

When an ordered head is picked again, its bucket takes the new link. The port
holds the change in a register, and a head whose F2 reads that row sees the
new link and keeps it, since its guard may have been read before the
queued head took that link. The change is written into the table in the
first cycle in which no head reads or writes it, by a read in that cycle and
a write in the next,
unless a head of the row writes it first. The port's second queued head, if
it is of the same bucket, takes the new link too, so the flow moves as a
whole. A port holds one such change at a time, and an ordered head that could
be picked again waits on its link while its port holds another. While a
change is held, the admission of the next head is not assured one cycle
ahead, so ``ingp_ready`` can fall, and a head waits in F0 during the cycle
of the write.

2.2 Allocator
-------------

2.2.1 Grant rule
~~~~~~~~~~~~~~~~

The allocator is the block's timing loop. In one cycle it checks every
request, picks one per link, grants it, debits the credit counter, raises the
occupancy, adds the credits and frees returned in that cycle and registers
the crossbar selects. The next grant must see the last debit, so no part of
the loop is pipelined. A head of port ``p``, VL ``v`` and length ``L`` is
granted on link ``k`` only when every condition below holds.

=================================  ===============================================
Condition                          Rule
=================================  ===============================================
Link running                       ``cr_up[k]`` high
Credit                             ``credit[k][v] >= L``
Egress space                       ``occupancy[k][v] + L <= 16``
Link free                          No packet on link ``k``'s crossbar path, or its
                                   last flit passes in this cycle
Port free                          No packet of port ``p`` on the crossbar, or its
                                   last flit passes in this cycle
Not masked                         No blocked request of VL ``v`` on link ``k``,
                                   unless this is the blocked request
Round robin                        First fitting request from link ``k``'s pointer
=================================  ===============================================

2.2.2 Fairness
~~~~~~~~~~~~~~

Each link has a round-robin pointer over the four ports, which moves past the
granted port after every grant. Each link also has a blocked register (valid,
port, VL). In a cycle in which the register is clear and the link is running
and free, the first request in round-robin order that does not fit, for
credit or for egress space, is recorded in it, provided that the link's
partner has returned credit for that VL since the link started. From then on:

- the blocked head keeps its request on the link and is not refused;
- the other requests of its VL on that link are masked, and wait in the
  round robin instead of being refused;
- requests of other VLs arbitrate normally;
- the blocked head is granted in the first cycle in which it fits and the
  link is free, and the round robin starts from it.

The register clears when the blocked head is granted, when the link stops
(``cr_up`` low) and at a core reset. A request that does not fit is refused
only when its VL is neither blocked on that link nor recorded there in the
same cycle. A request for a link that is not running is refused. A refused
head is picked again, except an ordered head whose flow may still hold flits
on the link, which keeps its link (section 2.1.4). The blocked register is
read as a register at the start of the cycle, so it adds one gate to the
loop, and its next value is formed beside the grant.

A long head is granted within a bound against any stream of short heads of
its VL. Once it is blocked on link ``k``, no other head of VL ``v`` is granted
on ``k``, so the credit counter of ``k`` and ``v`` only rises and its
occupancy only falls. The head is granted at the latest when the partner has
returned ``L`` credits for ``v`` after the recording and link ``k`` has
finished the packet that it is sending. Before that, while another head of
its VL is blocked on ``k``, the long head waits masked and keeps its place
in the round robin. The pointer moves past every granted port, so at most
the three other ports are recorded ahead of it, each with a packet of at
most 8 flits. A blocked head of another VL on ``k`` refuses it, and it then
tries another link unless it is an ordered head that keeps its link. While
port 0's VL lacks credit, ports 1 to 3 are served in turn. In the bench run
fairness (seed 3), with one credit of VL 6 every 4 cycles on the only link
that credits it, the 8-flit head is sent 52, 45 and 45 cycles after its
first flit against 2-flit heads of ports 1 to 3.

The rule cannot deadlock. A head that waits on the allocator does so for one
of four reasons, and none of them waits on a head that waits in turn:

1. It fits and is not masked. It is granted once its link is free, within
   three grants of that link.
2. It is blocked. It waits only for credits and egress slots of its own link
   and VL, which no other head takes, and it never leaves its link, so it is
   never masked elsewhere.
3. It is masked. It waits for the blocked head of the same link and VL, which
   is of the second kind.
4. It is an ordered head that was refused and keeps its link. It waits for
   the flits of its VL on that link to be sent and acknowledged, or
   discarded at a link start, or for its port's held bucket change to be
   written, and neither waits on a head.

Credit for a blocked head does come, because a head is recorded only on a
link whose partner has shown a receive buffer for its VL, and the partner
returns a credit for every slot that it frees. This assumes that the buffer
holds at least one packet of 8 flits, as ordered flows need anyway. A link
that never credits a VL holds no blocked head of it, since such a head would
wait for ever, and a head sent there is refused and picks again. This holds
for ordered heads too, because such a link holds no flit of the VL. A link
stop clears the register, and heads on the stopped link are refused. An
assertion in the allocator checks in every bench run that a blocked head
keeps its request while its link runs. The flowset pipeline model has a
single port and no round robin, so this argument is not model-checked.

2.2.3 Credit counters
~~~~~~~~~~~~~~~~~~~~~

Each link and VL has a 9-bit signed credit counter, 32 in all. While the link
runs, the partner's credits (``cr_credit[v]``) raise it by one each and grants
lower it by the packet length. While the link is not running (``cr_up`` low),
the counter is held at minus the VL's egress occupancy, the flits granted and
not yet freed by ``cr_free_valid``. After a start the partner returns credits
only for its free buffer slots, and these first cover the flits already
granted, so the partner is never sent more flits than it has free slots. The
partner holds at most 255 credits for each VL, so a counter ranges from -16
to 255.

2.2.4 Egress slots and the slot loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link has 16 egress slots reserved for each VL and no shared pool. The top
keeps a 5-bit occupancy for each link and VL, raised by the length at a grant
and lowered by one for each ``cr_free_valid``. A slot comes back to the top
through the seven registers below, counted in edges after the grant edge.

===========  ============================================
Edge         Register
===========  ============================================
1            Crossbar output register
2            Partition input register
3            Egress queue write
4            Egress queue read (flit dequeued)
5            Free report register
6            Partition output register
7            Occupancy counter at the top
===========  ============================================

A flit is counted back six edges after it passes the crossbar. A link that
sends one flit per cycle therefore has seven flits granted but not yet counted
back at every grant decision: those that passed the crossbar in the last six
cycles and the one that passes in the current cycle. The next packet is
granted in the cycle in which the last flit of the previous one passes the
crossbar, and it needs ``7 + L`` slots, 15 for a VL that sends 8-flit packets
alone. The 16 reserved slots cover that with one to spare, and with more at
shorter lengths. A
paused VL holds at most its own 16 slots, which no other VL uses, so a pause
never slows another VL. Eight VLs of 16 slots fix ``EGRESS_DEPTH`` at 128, the
top of the accepted range of 64 to 128.

2.3 Link Partition
------------------

2.3.1 Egress queue
~~~~~~~~~~~~~~~~~~

The egress queue is eight rings of 16 entries, one for each VL, in four
``fakeregfile_128x64`` two-port SRAMs side by side, each holding one 64-bit
slice of the flit. The address is ``{vl, pointer[3:0]}``. Each VL has a write
and a read pointer, and no linked lists or free lists are needed. A ring cannot
overflow, because the top counts a slot from the grant to the free report,
which spans every cycle in which the flit is in the ring.

2.3.2 Scheduler and pause
~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler starts a packet of a VL whose ring holds a first flit and which
is not paused, by round robin over the VLs. It then sends that packet's flits
in order, with idle cycles when the next flit has not yet arrived, and packets
never interleave on a link. Packets are queued whole, so ``lnkk_first`` is
rebuilt from the ``last`` flags (the flit after a last flit of a VL is a
first flit), and ``xb_first`` is not used.

Each priority has a pause timer, and VL ``v`` uses priority ``v``. A pause
request sets the timer of every priority in its mask to
``2 x pause_quanta`` cycles, because a quantum of 512 bit times is two flit
times. A quanta of 0 ends the pause. A paused VL starts no new packet, a
started packet is finished, and replays are not paused. ``cr_paused`` reports
the timers that run.

2.3.3 Sequence numbers, CRC and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new flit gets the next 12-bit sequence number and a CRC-32 over its
sequence number, VL, first and last bits and data, as the Gyre-LTX Interface
and Register Guide, section 4.2 defines. It is written to the replay buffer at
the address ``seq[7:0]``. The data go to two ``fakeram_256x128`` SRAMs, and the
VL, first and last bits and sequence number go to one ``fakeram7_256x32``.
A replayed flit has its CRC computed again over the same fields, so it leaves
with the sequence number and CRC that it had when first sent.

A cumulative acknowledgment in the window frees every entry up to its
sequence number. A NAK, or an acknowledgment timeout, replays from the oldest
unacknowledged flit, and new flits wait until the replay ends. A NAK during a
replay restarts it. While 256 flits are unacknowledged, no new flit is sent.
An acknowledgment outside the window is ignored and counted. The window and
timeout rules are given in the Gyre-LTX Interface and Register Guide,
section 4.5.

The replay buffer SRAMs are single-ported. A replay that starts in the cycle
after a new flit therefore sends one idle cycle first, because the new
flit's write takes the replay buffer in that cycle.

2.3.4 Link stop and start
~~~~~~~~~~~~~~~~~~~~~~~~~

A link runs while ``lnkk_active`` and ``revk_up`` are both high, as sampled at
the partition's input register. ``lnkk_active`` follows ``CTRL.ENABLE`` and is
low during a core reset and the table sweep after it. While the link is not
running, it sends nothing and ignores the other reverse channel inputs, and
the top treats it as sections 2.2.1 and 2.2.3 state.

When the link stops while a packet is partly sent, the partition discards the
rest of that packet through its ``last`` flit, including flits still arriving
from the crossbar. Each discarded flit frees its slot on ``cr_free_valid``
and is counted in ``FLITS_DISCARDED``, but returns no credit. ``lnkk_active``
is held low while such a discard is pending, so every discard ends while the
link is down, and the counter held at minus the occupancy accounts for it.
After every fall ``lnkk_active`` also stays low for at least 256 cycles.
That is longer than the link round trip that the Gyre-LTX Interface and
Register Guide, section 4.3, allows, so credits and acknowledgments sent by
the partner before a stop arrive while they are ignored.

When the link starts to run:

- sequence numbers restart at 0;
- every unacknowledged flit is discarded and counted in ``FLITS_DISCARDED``;
- the packets in the egress queue are kept and sent in order;
- every pause timer is cleared.

The partner's duties at a start are given in the Gyre-LTX Interface and
Register Guide, sections 4.3 and 4.4. The link protocol model checks these
rules (section 9.2).

2.3.5 Reports to the top
~~~~~~~~~~~~~~~~~~~~~~~~

The partition reports to the top on registered paths whose stage counts are
fixed in the RTL and do not change with the clock. ``cr_up`` and
``cr_credit`` leave on paths of equal latency, as do ``cr_free_valid`` with
``cr_free_vl`` and ``cr_vl_busy``. A free report must not reach the top later
than the ``cr_up`` rise that it precedes. The counter is released at minus
the occupancy when ``cr_up`` rises, and a later free report would lower the
occupancy without raising the counter, so the credit would be lost. A
returned credit reaches the allocator through the registers below, counted in
edges after the edge that samples it at the ``revk_credit`` pin.

===========  ============================================
Edge         Register
===========  ============================================
1            Partition input register
2            Partition register
3            Partition output register (``cr_credit``)
4            Credit counter at the top
===========  ============================================

The path takes 4 cycles, within the limit of 5 cycles from the partition's
pins to the allocator.

2.3.6 Register bus
~~~~~~~~~~~~~~~~~~

The bridge reaches the link registers over the ``cfg_`` bus in the core
domain. A request is a one-cycle ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
``cfg_wdata``, and the partition answers with a one-cycle ``cfg_ack`` and
``cfg_rdata`` exactly two cycles later. The bridge issues at most one request
at a time.

3 Memories
==========

The block contains the 32 SRAMs below, from the ASAP7 platform, each behind a
wrapper of the project (``ram_flowset``, ``ram_egress``, ``ram_replay_data``
and ``ram_replay_ctrl``). Power is the figure given for each macro.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 10 8 16

   * - Use
     - Macro
     - Size (um)
     - Level
     - Per level
     - Total
     - Power (mW)
   * - Flowset table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``gyre_ltx``
     - 4
     - 4
     - 3 each, 12
   * - Egress queue
     - ``fakeregfile_128x64`` (two-port)
     - 8.36 x 33.6
     - ``gyre_link``
     - 4
     - 16
     - 3 each, 48
   * - Replay data
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - ``gyre_link``
     - 2
     - 8
     - 5 each, 40
   * - Replay control
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - ``gyre_link``
     - 1
     - 4
     - 2 each, 8
   * - Block
     -
     -
     -
     -
     - 32
     - 108

Each macro blocks M1 to M4 over its area and has its pins on M4 along one
side edge. The platform ships no usable simulation model of the two-port
register file, so the project writes one with the LEF's pin names.

The SRAMs have a typical timing view only, with 218 ps from clock to output
and 50 ps of setup and hold. Sign-off derates these views by 10%. The
platform's flops are about 48% slower at the slow corner than at the typical
one, so the flowset stage is designed with the SRAM's clock to output raised
by half, to 327 ps (section 7.2). Every figure that rests on these views,
timing or power, is an estimate.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The block has one clock input, ``clk``. The AXI4-Lite domain runs on
``axi_clk``, which is ``clk`` passed by a clock gate on every second cycle.
The clocks are listed below.

==========  ======================  ============  =============  ======================
Clock       Source                  Base period   Final period   Shift mode
==========  ======================  ============  =============  ======================
clk         Port ``clk``            980.4 ps      941.2 ps       10 ns
axi_clk     Clock gate on ``clk``   1,960.8 ps    1,882.4 ps     10 ns, every pulse
==========  ======================  ============  =============  ======================

The chip's clock controller gives the phase of ``axi_clk`` on
``clk_half_en``. The gate is driven as follows:

- ``half_en_q`` registers ``clk_half_en``;
- ``pass = half_en_q & ~pass_q``, and ``pass_q`` registers ``pass``, except
  during a core reset, when it loads ``half_en_q``;
- the integrated clock gate takes ``pass`` as its enable and ``test_mode`` as
  its test enable.

No two consecutive pulses pass, whatever ``clk_half_en`` does. Loading the
phase during a core reset keeps this true in reset and leaves no unknown state
after power-up. When ``clk_half_en`` is sampled high at a ``clk`` edge and no
pulse passed in the previous cycle, ``axi_clk`` rises at the next ``clk``
edge. The gate's output
is declared as a clock generated from ``clk`` with twice its period, so the two
domains are synchronous and their paths are timed without synchronizers.

4.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer of its own domain (``rst_n``
on ``clk``, ``axi_rst_n`` on ``axi_clk``). The synchronizer gives an early
reset, and one more register gives a late reset one cycle after it. The ready
registers of the domain (``ingp_ready`` and the AXI ready and valid outputs)
take the early reset, and every other register the late one, so a port stops
accepting before the logic behind it is reset. The partitions receive the
late core reset on ``rst_sync_n`` and register it once more before use.
Control and output registers outside the synchronizers reset synchronously,
because ASAP7's scan flops have no asynchronous reset. Wide data registers
that reach an output only together with a valid bit have no reset.

The minimum length of each reset is 8 ``clk`` cycles. It must cover every
register that the reset reaches, counted below in ``clk`` edges after the
assertion.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Reset
     - Registers reached
     - Last edge
   * - ``rst_n``
     - Ready registers at edge 1 (early reset). Top logic at edge 2 (late
       reset). Partition logic at edge 3 (partition's own reset register).
       The AXI domain sees the core in reset at its next ``axi_clk`` edge,
       which comes at edge 3 at the latest.
     - 3
   * - ``axi_rst_n``
     - AXI ready and valid output registers at the first ``axi_clk`` edge
       (early reset), at ``clk`` edge 2 at the latest. Other AXI-domain
       registers at the second ``axi_clk`` edge (late reset), at ``clk`` edge
       4 at the latest.
     - 4

The 8 cycles cover both chains, at whatever point of an ``axi_clk`` period the
reset starts, with four cycles of margin. The ``clk`` must run and
``clk_half_en`` must toggle during a reset.

Each reset alone has the effect below. The Gyre-LTX Interface and Register
Guide, section 6.2, gives the same at the ports.

- A core reset clears the ingress ports, the flowset pipeline, the allocator
  and its counters, the crossbar and the partitions (queues, transmit, replay
  and pause state, link registers). Packets in flight are lost. The AXI-domain
  registers keep their values, and ``axi_clk`` keeps running. Accesses to
  core-domain registers complete with SLVERR as the Gyre-LTX Interface and
  Register Guide, section 5.4, states. ``HASH_SEED``, ``ORDERED_VL`` and
  ``IDLE_GAP`` are copied into the core domain in every cycle of the reset.
  After the release the table sweep runs for 256 cycles, and an ingress port
  then discards flits until one arrives with ``first`` set.
- An AXI reset returns the top registers to their reset values and clears the
  register bus bridge. The core domain runs on, with its configuration copies
  and the link registers unchanged, so an AXI reset never moves a flow. A
  request already issued on the ``cfg_`` bus completes in the partition, and
  its ``cfg_ack`` is ignored.

The reset synchronizers are the only registers left out of the scan chains.

4.3 Modes, scan and clock gating
--------------------------------

The block has the two modes below.

========  =============  ===========  =========================  =====================
Mode      ``test_mode``  ``scan_en``  ``clk`` period             ``axi_clk``
========  =============  ===========  =========================  =====================
func      0              0            980.4 ps, 941.2 ps by ECO  Every second pulse
shift     1              1            10 ns                      Every pulse
========  =============  ===========  =========================  =====================

The block has full scan. Every flop except those of the reset synchronizers is
a scan flop, stitched into 20 chains: four in each partition (partition ``k``
on ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]``) and four in the top on bits
[19:16]. The scan ports stand in the RTL with ``scan_out`` tied low, and the
flow stitches the chains by location after global placement. A chain that
passes between ``axi_clk`` and ``clk`` flops gets a lockup latch. In the top,
the ``axi_clk`` flops lead the chain that holds them, and one latch that is
transparent while ``axi_clk`` is low follows the last of them, so the chain
changes clock once. ``rst_n`` and ``axi_rst_n`` are held high in shift
mode.

Clock gates are the library's integrated clock gate, behind the project's
wrapper. Besides the ``axi_clk`` gate, synthesis may gate register groups that
share an enable. The test enable of the ``axi_clk`` gate is ``test_mode``,
and the gates that synthesis infers take ``scan_en``, so every scan flop is
clocked in shift mode. The partition has no clock gate of its own RTL, so its
``test_mode`` input is not read.

Scan paths are timed in shift mode. In functional mode ``scan_en`` is 0, so
every scan flop takes D and no register captures what ``scan_in`` carries: the
top's functional constraints set the paths into the partitions' scan inputs
false, and the flat timing script proves, on the routed netlists, that each of
those pins reaches only SI pins of scan flops that the timer holds in shift
off, and sets the paths to those SI pins false in its own functional sessions.

4.4 Clock trees
---------------

Each level builds its own tree from its ``clk`` pin with BUFx12 buffers, with
the clock wires estimated on M5. The SRAM clock pins are taken off the net
before the tree is built and joined to it afterwards, since the tree builder
would otherwise give them a tree of their own that is clocked apart from the
registers. The partition joins each SRAM to a register leaf of the mean
latency near its pin.

The top sets three branches by hand once its tree is built:

1. The ``axi_clk`` gate is moved up the tree, so that the AXI4-Lite registers
   are clocked with the core registers. The tree builder had balanced the
   gate's branch with a chain of delay buffers that clocked them about 470 ps
   later.
2. Each flowset SRAM is clocked 40 ps ahead of the core registers, which gives
   its read path, the longest of the F2 stage, that much more time.
3. The partitions' ``clk`` pins get a tree of their own from the clock
   port: a buffer beside the port, a trunk to a point midway between the
   two pairs of pins, a branch buffer midway between the pins of each pair
   and a buffer beside each pin. Every net of that tree that drives only
   its own buffers is routed on M6 and M7 alone. The core registers' tree
   is delayed at its root until their mean latency equals the pins' mean
   arrival plus the partition's lead: the rise of the
   ``max_clock_tree_path`` arc of the partition's slow-corner timing view
   (254.0 ps) and 24.6 ps more, the middle of the partition's flops and
   SRAMs, which its extracted layout clocks 264.5 ps and 292.7 ps after its
   pin on average, so that the partitions' registers are clocked with the
   core registers.

5 Ports
=======

5.1 Top level
-------------

The top-level ports are listed below by interface. Budgets are the delay used
outside the block, given at 941.2 ps and stated as a share of the period of
the port's clock, so that they follow the period. The Gyre-LTX Interface and
Register Guide, section 2, lists every port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 24 24

   * - Interface
     - Edge
     - Dir
     - Pins
     - Signals
     - Budget outside
   * - ``ing0_`` to ``ing3_``
     - north
     - in
     - 4 x 323
     - valid, data, first, last, hdr
     - 425 ps (45.156%)
   * - ``ing0_`` to ``ing3_``
     - north
     - out
     - 4
     - ready
     - 425 ps (45.156%)
   * - ``lnk0_`` to ``lnk3_``
     - south
     - out
     - 4 x 307
     - valid, data, vl, first, last, seq, crc, active
     - 375 ps (39.844%)
   * - ``rev0_`` to ``rev3_``
     - south
     - in
     - 4 x 48
     - up, credit, ack_valid, ack_seq, nak, pause_valid, pause_mask,
       pause_quanta
     - 330 ps (35.063%)
   * - ``axi_``
     - west
     - both
     - 112
     - AXI4-Lite slave, 12-bit address, 32-bit data
     - 940 ps of 1,882 ps on ``axi_clk`` (49.938%)
   * - Clock and control
     - north, west
     - in
     - 6
     - ``clk`` (north), ``rst_n``, ``axi_rst_n``, ``clk_half_en``,
       ``scan_en``, ``test_mode``
     - 425 ps (45.156%), resets asynchronous
   * - ``scan_``
     - west
     - both
     - 40
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 45.156%, 4,516 ps of 10 ns in shift

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.
The block has 2,874 signal pins.

5.2 Partition
-------------

The partition's ports are listed below by interface. Its budgets are given in
section 7.4.

=====================  =====  ======  ========================================================
Interface              Edge   Dir     Signals
=====================  =====  ======  ========================================================
``xb_``                north  in      valid, data[255:0], vl[2:0], first, last
``cr_``                north  out     up, credit[7:0], free_valid, free_vl[2:0],
                                      vl_busy[7:0], paused[7:0]
``cfg_``               north  both    req, we, addr[7:0], wdata[31:0], ack, rdata[31:0]
Clock, reset, scan     north  both    clk, rst_sync_n, scan_en, test_mode, scan_in[3:0],
                                      scan_out[3:0]
``lnk_``               south  out     As the top's ``lnkk_``
``rev_``               south  in      As the top's ``revk_``
=====================  =====  ======  ========================================================

6 Floorplan
===========

6.1 Partition
-------------

The outline of each level is set at the first synthesis from a starting
utilization of 54%, standard cells and macros over the core, and it is fixed
at RTL freeze. The partition's seven macros cover 2 x 16.72 x 84 +
4 x 8.36 x 33.6 + 8.36 x 42 = 4,284 um\ :sup:`2`. The first estimate of
102 um by 125 um (12,750 um\ :sup:`2`) holds while the cells take at most
0.54 x 12,750 - 4,284 = 2,601 um\ :sup:`2`, about 0.12 um\ :sup:`2` for each
of 21,000 cells. The measured cell area replaces this estimate at the first
synthesis.

The macros are placed by their edges. Standing upright, they need the edge
lengths below.

=========================  ======  ===========
Macro                      Count   Edge (um)
=========================  ======  ===========
``fakeram_256x128``        2       168.0
``fakeregfile_128x64``     4       134.4
``fakeram7_256x32``        1       42.0
Total                      7       344.4
=========================  ======  ===========

The two side edges give 2 x 152 = 304 um at a height of 152 um, and 250 um at
125 um, so not every macro fits on them. The two replay data SRAMs stand
upright on the west and east edges from the south corners, near the link
pins. The four egress SRAMs and the replay control SRAM stand under the north
edge, near the ``xb_`` pins, in pairs that face each other across a channel
of logic, so that every pin edge faces logic. Each macro keeps room for about
five hold buffers on each input.

6.2 Top strip
-------------

The top's logic fills a strip along the north edge whose height is set by
routing, not by cell area. The crossbar trunks run east and west along the
strip, each port's 262 bits (``xb_`` valid, data, VL, first and last) to all
four multiplexer rows, so every vertical cut between the first and the last
port is crossed by the wires below.

==================================================  ==========
Wires across a vertical cut                         Count
==================================================  ==========
Crossbar trunks, 4 x 262                            1,048
Control, credit and register bus, about             330
Total, about                                        1,380
==================================================  ==========

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 horizontal
tracks per micron, and about 60% of them is left after power straps and local
wiring. An upright flowset SRAM blocks M4 over the 42 um that the cut crosses,
which removes 42 x 20.8 = 875 tracks. A strip of height ``H`` therefore needs

    0.6 x (36.5 H - 875) >= 1,380

    36.5 H >= 1,380 / 0.6 + 875 = 3,175

    H >= 87 um

The strip is about 90 um high (89.6 um). Global routing of the top is judged
on this cut first, and the strip's height is set from the trial global route.

6.3 Outline
-----------

The four partitions stand in a row along the south edge, with link ``k`` below
ingress port ``k``. The outline follows from the partition and the strip, as
listed below.

==============================================  ==============================
Dimension                                       Derivation
==============================================  ==============================
Width 440 um                                    4 x 102 + 3 x 8 (channels)
                                                + 2 x 4 (side margins)
Height 220 um                                   5.4 (south rows) + 125
                                                + 89.6 (strip)
==============================================  ==============================

The outline is about 2:1. The channels between partitions are 8 um wide,
within the limit of 12 um. Every partition signal enters through its north
edge or leaves through its south edge, so the channels carry no top signals
and hold no cells. The south rows below the partitions hold the buffers of
the link and reverse channel ports, whose die pins lie directly below the
partition's pins.

In the strip, each ingress port's pins are centered above its own partition,
and ``clk`` enters at the middle of the north edge. Each flowset SRAM stands
upright under the north edge beside its port's pins, those of ports 0 and 1 on
the west side of the pins and those of ports 2 and 3 on the east, which keeps
the middle for the allocator and the counters. The AXI4-Lite block and the
reset, test and scan pins sit at the west end, and the crossbar multiplexers
of link ``k`` along the strip's south side above partition ``k``.

6.4 Routing layers
------------------

The routing layers of each level are listed below.

==========  ===============  =============  ==========================================
Level       Signal layers    Supply pins    Notes
==========  ===============  =============  ==========================================
gyre_link   M1 to M6         M6
gyre_ltx    M2 to M7         M9             M7 only over the partitions, M8 and M9
                                            for the grid to the bumps
==========  ===============  =============  ==========================================

One third of the M7 tracks over the whole outline, about 2,290 of 6,875, is
kept free for the chip's network spine. The reservation is drawn by script as
bands of routing blockage that run the full height of the outline and repeat
every 19.2 um. The top's remaining M7 carries its power straps and its wires
over the partitions. The crossbar trunks run on M4 and M6, so the spine does
not thin them.

6.5 Power grid and IR drop
--------------------------

The block's power is first estimated at 0.3 W, about 3.1 W/mm\ :sup:`2` over
the 440 um by 220 um outline. The top's grid therefore continues above M7 to
the chip's bump layer, and sign-off feeds it at the bump positions rather
than at every strap. Each partition has its own grid up to its M6 supply
pins, which the top's M7 straps join.

The static IR-drop limit of 3% per rail is shared out between the levels,
because their drops add: 1.0% inside a partition and 2.0% in the top's grid.

7 Timing Budgets
================

7.1 Stage budget
----------------

A register-to-register stage at the slow corner has the logic budget derived
below. The flop and the logic take the 5% late derate.

====================================  ============  ============
Item                                  At 941.2 ps   At 980.4 ps
====================================  ============  ============
Period                                941.2 ps      980.4 ps
Setup uncertainty                     -30 ps        -30 ps
Setup                                 -30 ps        -30 ps
Flop and logic after derate           881.2 ps      920.4 ps
Flop and logic before derate (/1.05)  839.2 ps      876.6 ps
Scan flop clock to output             -110 ps       -110 ps
Logic                                 about 730 ps  about 765 ps
====================================  ============  ============

7.2 Critical stages
-------------------

The stages below come nearest to the budget.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Stage
     - Path
     - Budget
   * - Allocator loop
     - Counter, VL multiplexer, compare, round robin with the blocked mask,
       debit, counter
     - One cycle, never pipelined
   * - Flowset stage
     - SRAM output, bucket multiplexer, one 13-bit compare, selection among
       the F1 choices, row merge, SRAM write setup
     - One cycle, because the next head reads two edges later
   * - Crossbar
     - Grant register, select fan-out to 262 multiplexers, up to 400 um of
       data wire, crossbar output register
     - One cycle

The flowset stage starts and ends at an SRAM, so its logic budget is derived
separately below, at 941.2 ps with the SRAM's setup derated to 55 ps.

==================================  ==================  ==================
Item                                Sign-off view       Design figure
==================================  ==================  ==================
SRAM clock to output                240 ps (218 + 10%)  327 ps (218 + 50%)
Logic after derate, /1.05           about 587 ps        about 504 ps
==================================  ==================  ==================

The age threshold and the new link for each possible old link are precomputed
in F1 to keep this stage short. The allocator loop and the flowset stage are
expected to need SLVT cells.

7.3 Top-level ports
-------------------

Port registers sit beside their pins. The port budgets below split the cycle
between the block and its surroundings. The shares bind, and the times follow
the period.

==================================  ========  ============  ============  ============
Path                                Share     Outside,      Inside,       Inside,
                                    outside   941.2 ps      941.2 ps      980.4 ps
==================================  ========  ============  ============  ============
Ingress pin to ingress register     45.156%   425 ps        516 ps        538 ps
Ready register to ``ingp_ready``    45.156%   425 ps        516 ps        538 ps
Link output register to pin         39.844%   375 ps        566 ps        590 ps
Reverse channel pin to register     35.063%   330 ps        611 ps        637 ps
AXI4-Lite, each way (``axi_clk``)   49.938%   940 ps        942 ps        982 ps
Clock phase, test and scan inputs   45.156%   425 ps        516 ps        538 ps
==================================  ========  ============  ============  ============

7.4 Partition ports
-------------------

The partition's ``lnk_`` and ``rev_`` pins sit directly above the die's pins,
and the top keeps 39 ps of the cycle on the ``lnk_`` outputs and 42 ps on the
``rev_`` inputs for its pin buffer and wire. The ``xb_`` ports face the
crossbar output registers directly across the partition's north edge, with a
register on each side and little wire, so each side gets half of the cycle.
The ``cr_`` ports feed the allocator's counters at the middle of the strip,
up to about 210 um away, and the ``cfg_`` and reset ports come from the west
end, so the top gets the larger share of those. The shares below are the
delay used outside the partition, as a share of the ``clk`` period.

===============================================  ========  ============  ============
Ports                                            Share     Outside,      Inside,
                                                 outside   941.2 ps      941.2 ps
===============================================  ========  ============  ============
``xb_`` inputs                                   50.000%   471 ps        471 ps
``cr_`` outputs                                  65.000%   612 ps        329 ps
``cfg_`` inputs and outputs, ``rst_sync_n``      65.000%   612 ps        329 ps
``lnk_`` outputs                                 44.000%   414 ps        527 ps
``rev_`` inputs                                  39.500%   372 ps        569 ps
``scan_``, ``scan_en``, ``test_mode``            50.000%   471 ps        471 ps
===============================================  ========  ============  ============

In shift mode every partition port takes 45.156% of the 10 ns period.

7.5 Hold and cell flavours
--------------------------

Hold is checked at the fast corner with 8 ps of uncertainty, and each SRAM
input needs about 50 ps of hold. SLVT cells may make up at most 25% of the
cells of each level. The base closure must use well under that, because the
timing ECO to 941.2 ps changes cells on at most 3% of each level's instances.

8 Sizes
=======

The planned cell counts below are the estimates from which the floorplan of
section 6 is derived, and the sign-off limit on cells is twice each estimate.
The measured figures come from the trial flow run to placement, named the
trial placement (runs link_trial_placement and top_trial_placement_2 of the
Gyre-LTX Run Register).

==========================  ========  ========  =====  ======  ===========  ===========
Level                       Cells,    Cell      SRAMs  Copies  Cells,       Cells,
                            planned   limit                    synthesis    placement
==========================  ========  ========  =====  ======  ===========  ===========
``gyre_link``               21,000    42,000    7      4       11,380       10,410
``gyre_ltx`` (own logic)    16,000    32,000    4      1       40,205       42,518
Whole block                 100,000             32                          about 84,200
==========================  ========  ========  =====  ======  ===========  ===========

The whole block comes to about 84,200 placed cells (42,518 + 4 x 10,410)
against about 100,000 planned, because the egress queue needs no linked lists
(section 2.3.1), which leaves the partition at about half its estimate. The
top's own logic is above its cell limit of 32,000.

The other figures of the same runs are listed below. Timing is at the slow
corner with ideal clocks. The figures are estimates, because the SRAMs have
typical-only views (section 3).

=================================  ==========================  ==============================
Figure                             ``gyre_link``               ``gyre_ltx``
=================================  ==========================  ==============================
Flops                              1,851 (synthesis)           8,428 (placement)
Clock gates                        43 (synthesis)              46 (placement)
SLVT share of cells                9.8% (synthesis)            12.5% (placement)
Other placed instances             1,793 taps, 7 SRAMs
Die                                90.72 um x 124.2 um         438.4 um x 219.2 um, with an
                                                               89.6 um north strip
Utilization at floorplan           53.4%
WNS at the base period             +108.1 ps at 980 ps         +35.9 ps at 980.4 ps
WNS at the final period            +85.7 ps at 941 ps          -3.5 ps at 941 ps
=================================  ==========================  ==============================

The top's worst path runs from the core copy of ``IDLE_GAP`` to the age
window register. Each port keeps its own timestamp beside its flowset logic,
because a shared one fanned out across the strip cost a third of the F2
stage. The partition came out 90.72 um wide rather
than the 102 um of section 6.1, so the top keeps its 2:1 outline with wider
margins at the two ends of the row of partitions. The derivations of
section 6 are kept as first estimates.

``EGRESS_DEPTH`` is fixed at 128 by the slot loop (section 2.2.4).

RTL freeze is declared at commit ``cbbf34f``. From then on an RTL change needs
a reason from a report, a review or a failing test, written in its commit,
and CI adds coverage to its checks.

9 Verification
==============

9.1 Testbench
-------------

The self-checking top-level testbench drives the four ingress ports, the four
reverse channels with a model of each link partner, and the AXI4-Lite port. It
checks every link against a reference model and tests every copy of the
partition where it stands. Every run applies random ``valid`` gaps inside
packets, except in the measuring windows of the workload. For ordered VLs the
scoreboard checks that no packet of a flow is sent on a link while an earlier
packet of that flow is unacknowledged on another link. Each partner model
checks that it never receives more flits of a VL than it has returned
credits. The AXI4-Lite master checks that the response outputs hold their
values between responses and are zero in an AXI reset. The runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Drives and checks
   * - workload
     - Sustained traffic of ordered and unordered VLs, 2 to 8 flits, on every
       port. Two measuring windows of at least 1,024 cycles with ample credit
       and no ``valid`` gap: one of unordered VLs only, and one with a VL of
       8-flit packets on each link while another VL is paused on that link
       with its 16 slots full. Prints ``FIGURE throughput_gbps``, the lower of
       the two windows, computed at 1.0625 GHz, which must be at least 1,088.
       A third window of 2,048 cycles, with four ports of 8-flit packets of
       VLs 4 to 7 and partners of 16 to 48 slots per VL, prints
       ``FIGURE throughput_spread_gbps`` and fails when a link idles for
       longer than a credit round trip (21 cycles) while a port waits. Its
       activity gives the power figure.
   * - ordered
     - Ordered flows at the least effective idle gap of 4, with heads
       refused by the allocator, a NAK on the old link, and flows of two VLs
       whose hashes are equal. A head refused on a stopped link moves its
       bucket while another flow of the same row has a packet unacknowledged
       on its own link. That flow must keep its link, and the moved flow its
       new one (section 2.1.4).
   * - fairness
     - Slow credit return, a stream of 2-flit packets against an 8-flit head
       of the same VL and link (the head is granted in the first cycle in
       which it fits), and ports 1 to 3 served in turn while port 0's VL lacks
       credit.
   * - replay
     - NAKs, timeouts, acknowledgments outside the window, a NAK during a
       replay and a full window of 256 flits. Sequence numbers, CRCs and
       counters.
   * - pause
     - Pause masks and quanta, a quanta of 0, pause during a packet and
       during a replay.
   * - restart
     - Partner reset alone in mid-traffic, a link stop in mid-packet with
       flits still in the crossbar, ``CTRL.ENABLE`` cleared and set again at
       once. The partner sends stale credits and acknowledgments while the
       link is down, and checks its buffer.
   * - core_reset
     - Core reset in each cycle of a packet and of an AXI4-Lite access, in
       mid-traffic, and an access in the first cycle after the reset.
   * - axi_reset
     - AXI reset in each cycle of an AXI4-Lite transfer, in mid-traffic, and
       an access in the first cycle after the reset.
   * - reset_min
     - Each reset at its minimum length of 8 cycles, alone and together, from
       a random start state, starting in each cycle of an ``axi_clk`` period
       and of a transfer between the clocks.
   * - regs
     - Every register's reset value and access, byte strobes, DECERR, a
       counter cleared in the cycle of an event, and configuration that takes
       effect at the next core reset.
   * - protocol
     - The counterexamples of the protocol models: link stops at each flit of
       a packet, with its tail in the egress queue or held at the port,
       ``CTRL.ENABLE`` cleared and set at once while credits of the earlier
       run are still on their way, a partner that keeps undrained flits
       across a stop, ``ACK_TIMEOUT`` = 0 with NAKs, ordered heads refused
       for longer than the least idle gap, a ``valid`` gap before a last
       flit, and a cut packet's tail held at the port until after the
       partner is back and the 257 cycles after the fall are over.
   * - mends
     - New flows of an ordered VL that one link alone credits, arriving
       while that link is down and around its start, and after core resets
       with a link that never credits the VL or whose partner is down. Two
       ports offering a VL that is paused on every link but one, beside
       packets of a VL paused nowhere. Ports gathered on one link by a pause
       that then ends, and four ports on partners of 16 to 48 slots.
       ``ACK_TIMEOUT`` written below the cycles already waited, or after
       timeouts were off; and written after more than 65,536 cycles without
       acknowledgment with timeouts off, which the count survives at
       65,535. Each part fails on the RTL before the mends of section 2.1.4
       and of the timeout.
   * - counters
     - Traffic with NAKs, then a NAK in every cycle on every link while no
       flit is unacknowledged, 2\ :sup:`21` plus up to 255 of them, so that
       ``NAKS`` carries into bit 21 and must read back exactly. Each link
       must stay active and send nothing during this flood of about 2.1
       million cycles. The partner and ingress models stand still meanwhile,
       to keep the simulation time down. Traffic with NAKs follows. The run
       is too long for gate-level simulation, which repeats every run of the
       bench, so it stands as a separate bench entry in each sign-off
       configuration and serves the coverage and mutant checks only.

9.2 Protocol models
-------------------

Two Murphi models are checked before the RTL that they describe. The link
protocol model covers sequence numbers, acknowledgments, NAKs, timeouts,
replay, credits and link starts with resets on both sides. The flowset
pipeline model follows the pipeline cycle by cycle from F1 to the
acknowledgment, with the flowset table, the guard counts, the busy reports and
the allocator's refusals, and checks the move rule. Both check order, data
and deadlock, and each counterexample becomes a test of the bench. What they
leave out, what they find and what had to be decided is given in the Gyre-LTX
Protocol Models. They run outside CI.

9.3 Coverage, mutants and sign-off
----------------------------------

Mutants are run from the first landing whose testbench passes, and coverage
from RTL freeze on, each at the bars of the sign-off tool. Each level is
signed off with its own configuration. The partition is tested where it stands
in the top's bench, and its power is that of the workload.

The project's own scripts cover a scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after
reset, flat timing of the top with the partitions at every corner and mode,
and the targets that the sign-off tool does not measure. A script in CI holds
the partition's placed database, the top's floorplan database and the flow
settings to the floorplan and scan targets of this document (utilization,
keep-outs, pin sides, macro orientation, chains and routing layers).

10 Speed Bins and ECO
=====================

The frozen netlist is signed off at 980.4 ps (1.02 GHz), the first speed bin.
The second bin at 941.2 ps (1.0625 GHz) is reached in timing ECO rounds on the
routed databases of each level. Outlines, pins, macros, power grid and clock
tree stay as they are. The rounds resize cells, swap their flavour, clone
gates, and add buffers and inverter pairs on data nets, on at most 3% of each
level's instances, and at most 25% of each level's cells may be SLVT. Each round is proved
equivalent to the frozen netlist and signed off with the same limits, and its
WNS, TNS and instances touched are recorded. The frozen RTL and scripts stay
unchanged, so the base database can always be rebuilt, and each ECO has its
own sign-off configuration.
