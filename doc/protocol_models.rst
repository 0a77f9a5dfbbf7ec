========================
Gyre-LTX Protocol Models
========================

1 Overview
==========

Two Murphi models check the protocols that Gyre-LTX must keep in order before
their RTL is written. The link protocol model (``protocol/link.m``) follows
the messages between one link partition and its link partner: sequence
numbers, cumulative acknowledgments, NAKs, acknowledgment timeouts, replay,
credits of two VLs, pause, and link stops and starts from either side. The
flowset pipeline model (``protocol/flowset.m``) follows one ingress port
cycle by cycle from F1 to the acknowledgment on two links, with the flowset
row, the guard counts, the busy reports and the allocator's refusals, and
checks the move rule of ordered VLs.

Both are checked with rumur 2025.02.02 (Debian package ``rumur``). The
generated verifier is compiled with ``gcc -std=c11 -O2 -mcx16`` and runs on
two threads. ``make -C protocol model`` runs every configuration of section 4,
then every counterexample run, and fails when a check fails, a counterexample
is not found or a run takes longer than 300 s. The logs and a result table go
to ``build/protocol``. The runs are kept outside CI.

Both models pass with the rules of the Gyre-LTX Specification, sections 2.1
to 2.3, and the Gyre-LTX Interface and Register Guide, section 4, which carry
the findings of section 5. Idle fields are undefined in every state, and
scalarset VLs give symmetry reduction in the link model.

2 Link Protocol Model
=====================

2.1 Agents and wires
--------------------

The model contains the agents and wires below. A wire is an in-order queue
with any delay, which is what a registered wire of fixed latency looks like
to an untimed model. Flits can arrive corrupted, and a corrupted flit is
rejected by the partner's CRC check with none of its fields trusted.

====================  ===========================================================
Agent or wire         Contents
====================  ===========================================================
Top                   Credit counter and occupancy for each VL, grant rule of the
                      Gyre-LTX Specification, section 2.2.1, crossbar passing
                      one flit at a time with any stall between flits
Partition             Egress ring of each VL, scheduler, pause flags, replay
                      buffer, sequence numbers, acknowledgment window, replay,
                      acknowledgment timeout, discard of a cut packet,
                      ``lnk_active`` and the link stop and start rules
Link partner          Go-back-N receiver, receive buffer of each VL drained at
                      any time, cumulative acknowledgments, NAK, credit return,
                      pause requests, ``rev_up``
Forward wire          Flits (VL, packet, flit index, sequence number) and
                      ``lnk_active`` level changes
Reverse wire          Credits, acknowledgments with or without NAK, pause
                      requests and ``rev_up`` level changes
Report path           ``cr_up``, ``cr_credit`` and ``cr_free`` from the partition
                      to the top
====================  ===========================================================

The report path is applied to the top in the step that raises a report. Its
paths have equal latency and keep their order, and the top reacts to each
report alone, so a delay adds no behaviour. One run (``cex_free_after_up``)
gives the free reports a path of their own that may lag ``cr_up``.

The partner is a model of a correct partner, built from the Gyre-LTX
Interface and Register Guide, section 4, and the decisions of section 6. It
accepts the flit with the expected sequence number and a good CRC into its
buffer, drops every other flit, sends one NAK for each error until the
expected flit arrives, acknowledges the last accepted flit, and returns one
credit for each slot that it drains. At a start it expects sequence number 0,
drops a partly received packet and returns a credit for each free slot.

2.2 Link stop and start
-----------------------

``CTRL.ENABLE`` cleared and set drives ``lnk_active``, and a partner reset
drives ``rev_up`` and empties the partner's buffer. Each side runs while its
own level and the level it last received are both high. While the link is
not running, the top holds each counter at minus the occupancy of its VL (the
flits granted and not yet freed) and makes no grant on the link.

When the link stops while a packet is partly sent, the partition marks that
packet for discard. Its remaining flits, in the ring or still arriving from
the crossbar, are discarded through its last flit. Each discarded flit frees
its slot with a free report to the top and returns no credit. ``lnk_active``
falls with the mark, also when a fall of ``rev_up`` stopped the link, and
stays low until the discard has ended. A start therefore never finds a
discard pending.

At a start, sequence numbers restart at 0, every unacknowledged flit is
discarded and pause flags are cleared. The partner returns a credit for each
free slot of its buffer, and then one for each slot that it frees. The
returned credits first cover the flits that were granted before the stop and
are still queued.

The hold-off of 256 cycles after every fall of ``lnk_active``, and the
partner's duty to hold ``rev_up`` low for longer than the link round trip,
are modelled by their effect. A side raises its level again only when the
other side has received the low level and every message sent before it has
arrived.

2.3 Properties
--------------

The properties below are checked in every state. An assertion fires on any
message that the receiving state does not expect.

==========================================  ==================================================
Property                                    Fails when
==========================================  ==================================================
Data once and in order                      A packet is delivered twice, out of order, or
                                            skipped without being discarded at a link start
Head before tail                            The partner accepts a flit of a packet whose
                                            first flit it has not accepted in this run, or a
                                            head inside an open packet, or the partition
                                            starts a packet with a flit other than the first
No overflow                                 The partner accepts a flit into a full buffer, or
                                            a counter rises above the partner's buffer
Credit balance                              While both sides run in the same run, the sum for
                                            a VL of the counter, the flits granted and not
                                            yet freed, the flits sent and not yet accepted,
                                            the partner's full slots, the credits that it
                                            still owes and the credits on the wire differs
                                            from the partner's buffer (``credit lost`` when
                                            below, ``credit beyond the partner buffer`` when
                                            above)
Messages of the run                         A flit, credit, acknowledgment or pause request
                                            sent in an earlier run is taken in a running state
Acknowledgment window                       An acknowledgment or NAK falls outside the window
                                            of the Gyre-LTX Interface and Register Guide,
                                            section 4.5
No deadlock                                 From some reachable state no state can be reached
                                            in which every packet is delivered or discarded
                                            and the link is idle (liveness)
==========================================  ==================================================

The credit balance finds a lost or surplus credit at the first state in which
both sides run, before the lost credit stops a VL. Cover properties check
that every configuration reaches a replay, a full partner buffer, a counter
held below zero, a packet lost at a start, a paused VL, and a partner that is
up again while a tail still in the crossbar holds ``lnk_active`` low, where
the configuration has the events for them.

2.4 Size
--------

The model is sized as the smallest at which the requests of its agents
collide. The sizes common to every configuration are listed below.

================================  =====  =================================================
Constant                          Value  Reason
================================  =====  =================================================
VLs                               2      Credits and the scheduler compete across VLs
Packets for each VL               2      A stopped packet with a kept packet behind it
Packet length                     2      The shortest packet, with a head and a tail
Egress slots for each VL          4      Two packets of one VL in the ring
Partner buffer for each VL        2      One packet, so credit runs out at every grant
Replay window                     2      A NAK or acknowledgment covers part of a window
Sequence modulus                  3      Window plus one, the tightest legal modulus
================================  =====  =================================================

The environment events of each run are bounded. A link stop is a
``CTRL.ENABLE`` clear or a partner reset, and an early timeout is one that
expires while flits or responses are still in flight. A timeout with nothing
in flight may expire at any time. The configurations are listed below.

========================  =====  ===========  ==============  ======  ==========
Configuration             Stops  Corruptions  Early timeouts  Pauses  Wire depth
========================  =====  ===========  ==============  ======  ==========
``link_errors``           0      2            1               1       3
``link_restarts``         2      1            0               0       2
``link_restart_timeout``  1      0            1               0       2
``link_restart_pause``    1      0            0               1       2
========================  =====  ===========  ==============  ======  ==========

2.5 What the model leaves out
-----------------------------

- Cycle timing: ``ACK_TIMEOUT``, pause quanta and wire latencies are any
  delay. A request with quanta 0 is the same as an expiring timer.
- The CRC itself, data, and the full sequence space (4,096 numbers and a
  window of 256 are not reached; the window of 2 with modulus 3 tests the
  wrap of the window rule).
- Core reset. It stops the link like ``CTRL.ENABLE`` and also empties the
  rings and counters, which is not modelled separately.
- The cycle between a cut and the fall of ``lnk_active``. The fall follows
  every cut, so it is taken in the step of the stop. A ``CTRL.ENABLE`` write
  that sets the bit while ``lnk_active`` is held low is taken at the rise.
- Flits overtaken by an acknowledgment during a replay. The model removes
  them from the replay. The Gyre-LTX Interface and Register Guide, section
  4.5, lets the replay run to its end and the partner drop them by their
  sequence number, which the model does not check.
- Combinations beyond the configurations: no run has two stops together with
  early timeouts or pause, and no run has more than two corruptions.
- More than one wire message in flight beyond the wire depth, more than two
  VLs, and more than one link.

3 Flowset Pipeline Model
========================

3.1 Pipeline
------------

The model follows one ingress port, one ordered VL and two links, one clock
edge for each step. Edges count from the registering of a head at the ingress
port (edge 0), as in the Gyre-LTX Specification, section 2.1. The stages and
registers of the model are listed below.

=========================  =========  ===================================================
Register or table          Written    Contents
=========================  =========  ===================================================
Ingress buffer             0          Four flits; a flit may arrive in any cycle
F1 register                0          Head in F1: reads the guard and ``cr_vl_busy``
F2 register                1          Row as read at the edge that ends F1, age test
                                      against the F1 timestamp, move choice of each link
Flowset row and guard      2          Bucket of each flow written with link and F2 time,
                                      other bucket of the row written as read; guard
                                      raised by the length
F3 queue                   2          Picked heads in port order, refused heads wait
Grant, credit, occupancy   3          Credit and occupancy checked and debited
Crossbar output register   g+1        One flit per cycle while the port has it
Partition input register   g+2
Egress ring                g+3        Written; readable from the next cycle
Transmit register          g+4        Dequeue, unless the scheduler stalls
Link output, free report   g+5        Flit sent; free report and busy report registered
Partition output register  g+6        ``cr_free_valid`` and ``cr_vl_busy``
Guard and occupancy        g+7        Lowered by the free report
=========================  =========  ===================================================

``g`` is the grant edge. The F1 logic reads ``cr_vl_busy`` straight from the
partition output register and the guard count as registered, so a flit leaves
the guard one cycle after its busy bit is seen. The partition's busy bit is
high while a flit is in the transmit register or unacknowledged. The flowset
row holds one bucket for each of two flows.

3.2 Inputs of a cycle
---------------------

Each step chooses the inputs below, with every combination allowed.

- A flit at the ingress port, and the flow of a head.
- The link of the adaptive pick, when the head in F2 takes the pick.
- A stall of each link's scheduler, which stands for other VLs, pause and
  idle cycles inside a packet.
- An acknowledgment of the oldest unacknowledged flit on one link, which
  stands for any round trip, replay after a NAK or timeout.
- One returned credit on one link.

3.3 Properties
--------------

When a flit leaves a link, every earlier packet of its flow must be on the
same link or fully acknowledged. A read and a write of the single-port row
at one edge fail the run. The egress ring never overflows. From every
reachable state a state with every packet acknowledged can be reached
(liveness). Cover properties check that a flow moves to another link and that
a head is refused at F3.

3.4 Size
--------

The model is sized as listed below.

================================  =====  ==================================================
Constant                          Value  Reason
================================  =====  ==================================================
Links                             2      A move needs two links
Flows, buckets in one row         2      Two flows share a row and the guard of the VL
Packets                           3      A head, a follower that may move, and a third
Packet length                     2      Heads of the port two cycles apart
Ingress buffer                    4      Two packets, so a head picks while one waits
Egress slots for each link        4
Partner credits for each link     2      One packet, so heads are refused at F3
Idle gap                          0, 4   The least value, and the value of the clamp
================================  =====  ==================================================

3.5 What the model leaves out
-----------------------------

- Other ports. Heads of one flow come in on one port, so other ports only
  delay grants, which the credit and stall inputs cover. The round robin and
  the blocked register of the allocator are therefore not modelled.
- Unordered VLs and other ordered VLs. A bucket serves one VL, and the guard
  and busy bit are kept for each VL, so other VLs act only as scheduler
  stalls.
- The joint pick of four ports, whose result is any link here.
- Link stops. A start discards unacknowledged flits and clears
  ``cr_vl_busy``, and a discarded packet cannot be overtaken.
- Timestamp wrap. The age saturates above the gap. A wrapped bucket that
  looks recent keeps its link, which keeps order.
- Packets longer than two flits, the table sweep and the ingress ready
  latency.

4 Results
=========

The configurations that must pass gave the results below, with two threads.
Times are wall-clock seconds of the verifier including its liveness check.

=========================  ==========  =======  ======
Configuration              States      Time, s  Result
=========================  ==========  =======  ======
``link_errors``            2,114,793   43       Pass
``link_restarts``          7,336,284   113      Pass
``link_restart_timeout``   3,775,748   61       Pass
``link_restart_pause``     2,196,287   35       Pass
``flowset_gap0``           818,799     96       Pass
``flowset_gap4``           1,082,383   142      Pass
``flowset_repick``         1,458,687   256      Pass
``flowset_repick_gap0``    1,091,543   181      Pass
=========================  ==========  =======  ======

The two ``flowset_repick`` configurations add the new pick of a refused
ordered head (section 5.3) at idle gaps 4 and 0. Their states and times were
taken with a flow running beside the verifier, and the rows above them
without. Every configuration ends within the 5-minute limit, the longest in
256 s, so none is split or cut down beyond the sizes of sections 2.4 and
3.4. The whole ``make -C protocol model`` run, counterexamples included,
takes about 16 minutes. Each counterexample run takes one rule out, or changes one
latency, and must fail with the property listed below. These runs use one
thread, so each trace is a shortest one and repeats.

==============================  ============================================  ===========  ==========================
Run                             Change                                        States       Fails
==============================  ============================================  ===========  ==========================
``cex_no_discard_hold``         ``lnk_active`` not held low for a pending     992          Credit balance (lost)
                                discard
``cex_no_cut_fall``             ``lnk_active`` held low for a discard but     1,013        Credit balance (lost)
                                not dropped at a cut
``cex_short_stop``              Level raised before the round trip            24           Messages of the run
``cex_partner_whole_buffer``    Partner returns its whole buffer at a start   992          Credit balance (beyond)
``cex_free_after_up``           Free reports may arrive after ``cr_up``       1,508        Credit balance (lost)
``cex_no_timeout``              ``ACK_TIMEOUT`` = 0, two corruptions          20,102       No deadlock
``cex_no_tail_discard``         Tail of a cut packet kept                     632          Head before tail
``cex_guard_at_grant``          Guard raised at the grant, idle gap 4         13,458       Order
``cex_busy_two_late``           ``cr_vl_busy`` two registers late, gap 4      25,281       Order
``cex_ordered_repick``          Refused ordered head picks again, bucket      22,736       Order
                                unchanged, gap 4
==============================  ============================================  ===========  ==========================

The flowset counterexample runs use one flow, which finds the same failures
in a smaller space. Runs made while the model was built, and not repeated by
``make``, found no counterexample at gap 0 with ``cr_vl_busy`` one register
late (1,202,835 states) or with the busy bit started at the link output
instead of the dequeue (977,423 states).

5 Findings
==========

The findings below settled rules of the Gyre-LTX Specification and the
Gyre-LTX Interface and Register Guide, which now state them in the sections
named.

5.1 Least idle gap
------------------

Order holds at every idle gap, 0 included. Condition 2 of the move rule
alone keeps order, because the guard covers a head from its pick and the busy
bit covers its flits from the dequeue to the acknowledgment, with one cycle
of overlap (section 5.2). The age test adds nothing to order. A larger gap
only removes moves that a smaller gap allows, so the pass at gap 0 covers
every gap, and the run at gap 4 confirms it. A gap of 4 does not keep a
follower from moving until its predecessor has left F3, because a refused
head can wait at F3 for longer than any gap (``cex_guard_at_grant``, where
the head waits 5 cycles). The Gyre-LTX Specification, section 2.1.3, gives
0 as the least legal idle gap and keeps the raise to 4 as a traffic setting.

5.2 Latency of the busy report
------------------------------

``cr_vl_busy`` may be seen by the F1 logic at most one cycle after the free
report of the same dequeue. The guard adds one register after the partition
output register, and the busy bit is read straight from it, which gives one
cycle of margin. With two cycles, a follower sees neither the guard nor the
busy bit in one cycle and moves (``cex_busy_two_late``), at any idle gap.
The Gyre-LTX Specification, section 2.1.2, states the limit.

5.3 A new pick of an ordered head moves its bucket
--------------------------------------------------

An ordered head that took the adaptive pick and is refused at F3 must not
pick again on its own. Its bucket still holds the first link, so the next
head of the flow stays there while the refused head goes to the other link
(``cex_ordered_repick``). The Gyre-LTX Specification, section 2.1.4, lets a
refused ordered head pick again only when its flow holds nothing on its
link, and then moves its bucket and the port's queued head of the same
bucket to the new link. ``REPICK_ORDERED`` = 2 gives that rule, in one edge,
and ``flowset_repick`` and ``flowset_repick_gap0`` pass with it. A first form
of the rule also let a head whose guard was read before the move, and whose
bucket the move had changed, move on to another link at its F2, and the
model found the order failure. A bucket changed by such a move therefore
does not move at the F2 of a head that reads the change.

5.4 Discard of a cut packet
---------------------------

A counter held at minus the occupancy while the link is down covers the tail
of a cut packet only if the tail is discarded before the start. A tail
discarded after the start frees its slots on ``cr_free_valid`` after the
counter is released, and the credit that it was debited is lost for good.
One lost credit of a 2-flit partner buffer stops the VL. ``lnk_active`` must
therefore be held low while a discard is pending. When ``CTRL.ENABLE`` is
set again before the tail has arrived, the credit is lost
(``cex_no_discard_hold``). The hold alone is not enough when a fall of
``rev_up`` stops the link, because ``lnk_active`` is then still high, and
the link starts as soon as the partner is up again. ``lnk_active`` must also
fall at the cut (``cex_no_cut_fall``). With both, a discarded flit returns
its slot and never a credit, and the credit balance holds in every state.
The Gyre-LTX Specification, section 2.3.4, and the Gyre-LTX Interface and
Register Guide, section 4.3, state the rule.

5.5 Order of free and up reports
--------------------------------

A free report raised before a start must reach the top no later than the
``cr_up`` rise of that start. Otherwise the counter is released at minus an
occupancy that is too high, and the late free lowers the occupancy but not
the counter (``cex_free_after_up``). The Gyre-LTX Specification, section
2.3.5, states the order.

5.6 Partner credits at a start
------------------------------

The partner must return a credit for each free slot of its buffer at a start,
and one for each slot that it frees later. After a stop of this side the
partner may still hold flits, and returning its whole buffer then gives more
credit than space (``cex_partner_whole_buffer``). The counter held at minus
the occupancy already covers the flits that this side granted before the
start. The Gyre-LTX Interface and Register Guide, section 4.4, states the
partner's rule.

5.7 Low time of the link levels
-------------------------------

Both ``lnk_active`` and ``rev_up`` must stay low for longer than the link
round trip. When either rises sooner, a credit of the earlier run arrives in
the new one (``cex_short_stop``). ``lnk_active`` stays low for at least 256
cycles after every fall, a cut included, and the link round trip must be
shorter than 256 cycles. The Gyre-LTX Interface and Register Guide, section
4.3, states both, and the partner's duty to hold ``rev_up`` low for longer
than the round trip.

5.8 Timeout disabled
--------------------

With ``ACK_TIMEOUT`` = 0, only NAKs start a replay. A partner that NAKs once
for each error stays silent when the replayed flit is corrupted again, and
the link stops for good (``cex_no_timeout``). The Gyre-LTX Interface and
Register Guide, section 4.3, requires a partner used with ``ACK_TIMEOUT`` = 0
to NAK every flit that it rejects.

5.9 Acknowledgment window and replay
------------------------------------

With the start rules, every acknowledgment and NAK from a correct partner
falls inside the window in every configuration, so ``ACKS_IGNORED`` counts
only partner faults. A stale acknowledgment of an earlier run could fall
inside the window and free flits that the partner never received, which is
why the low time of section 5.7 is needed and the window check alone is not
enough. The model stops at the first stale message, which is a credit, so
this case is reasoned and not traced. A window check with a modulus of one
more than the window is exact, so 4,096 against 256 has ample margin. A
timeout or NAK during a replay restarts it safely. The Gyre-LTX Interface and
Register Guide, section 4.5, counts the timeout only outside a replay. The
model allows the timeout at any time, which includes that rule.

5.10 Rules confirmed
--------------------

The guard must count a head from its pick (``cex_guard_at_grant`` fails when
it counts from the grant). The tail of a cut packet must be discarded through
its last flit (``cex_no_tail_discard``). With the rules above, data arrive
exactly once and in order, a packet never arrives without its head after a
start, the partner's buffer never overflows, no credit is lost or gained, and
neither model has a deadlock.

6 Decisions Taken in the Models
===============================

The models had to fix the points below, which the specification leaves open.

- The partner is a go-back-N receiver that drops every flit except the
  expected one, NAKs once for each error until the expected flit arrives,
  and acknowledges cumulatively at any later time.
- The partner starts when its ``rev_up`` is high and it has received
  ``lnk_active`` high. It drops flits while not running and drops a partly
  received packet at a start.
- The partly sent packet is marked for discard at the stop, and its tail is
  discarded when it reaches the head of its ring. The discard ends before
  the start, because ``lnk_active`` is held low until then (section 5.4).
- An acknowledgment timeout may restart a replay.
- The F1 logic reads ``cr_vl_busy`` from the partition output register
  without a further register, and the guard is lowered one edge later.
- A bucket is written with the timestamp of its F2 cycle, and the age test
  compares it with the F1 timestamp.
- An ordered head keeps the link of its F2 pick until it is granted (section
  5.3).
- The flowset model has one register between the dequeue and the link
  output. The busy bit covers a flit from the dequeue, so the number of
  transmit stages does not change the result.

7 Counterexamples
=================

Each counterexample is a case of the testbench. The cases, with initial
state, steps and failed property, are kept in
``tests/cases/protocol_counterexamples.txt``, and the full traces in the logs
of the counterexample runs. They are summarized below.

``cex_no_discard_hold``. A 2-flit packet of VL 1 is granted, both flits
reach the ring, and the first is sent and held in the partner's buffer.
``CTRL.ENABLE`` is cleared, which holds the counter at -1, and set again after
the round trip while the tail is still in the ring. The tail is discarded
after the start without a credit. The partner starts with one slot full and
owes 1 credit, so the counter of VL 1 will settle at 1, one below the free
buffer, and the balance is 1 against a buffer of 2.

``cex_no_cut_fall``. As above, but the partner resets alone, so the link stops
through ``rev_up`` while ``lnk_active`` stays high. The partner comes back
after the round trip with an empty buffer and owes 2 credits, the partition
starts with the counter at -1, and the tail is discarded after the start
without a credit.

``cex_short_stop``. ``CTRL.ENABLE`` is cleared and set before the partner has
seen ``lnk_active`` low. A credit that the partner returned in the earlier
run arrives after the new start.

``cex_partner_whole_buffer``. A packet of VL 1 is granted and one flit is
sent and held in the partner's buffer. ``CTRL.ENABLE`` is cleared, the tail
discarded while down, and ENABLE set after the round trip. The partner
starts with one slot full and owes 2 credits, and will return 1 more when it
drains, so the balance is 3 against a buffer of 2.

``cex_free_after_up``. A packet of VL 1 is granted and its first flit sent.
``CTRL.ENABLE`` is cleared, the tail is discarded while down and ENABLE is set
after the round trip. The free reports of both flits arrive after ``cr_up``
rises, so the counter is released at -2 instead of 0, and the 2 credits are
lost when the late reports lower the occupancy alone.

``cex_no_timeout``. With ``ACK_TIMEOUT`` = 0, the second of two flits arrives
corrupted, the partner NAKs, the replayed flit is corrupted again, and the
partner stays silent.

``cex_no_tail_discard``. A packet of VL 1 has both flits in its ring and its
first flit sent. ``CTRL.ENABLE`` is cleared and set after the round trip.
After the start the tail is sent as the start of a packet.

``cex_guard_at_grant``. P0 of a flow is granted on link 0 at edge 4 and takes
its two credits. P1 stays on link 0 at edge 9 and waits at F3 until edge 14.
P2 enters F1 at edge 13, finds the guard of link 0 at 0 and its bucket 5
cycles old, moves to link 1, and leaves it at edge 21 while the last flit of
P1 is unacknowledged on link 0.

``cex_busy_two_late``. The last flit of P0 reaches the port 6 cycles after
its head, is dequeued at edge 11 and sent at edge 12 after the first flit
was acknowledged. From edge 14 the guard of link 0 is 0 and the late busy bit
still shows the quiet cycle between the flits. P1 is in F1 in that cycle,
moves to link 1, and leaves it at edge 22 with the last flit of P0
unacknowledged.

``cex_ordered_repick``. P1 may move and takes link 0 from the pick at edge
15, which is written into its bucket. Refused for credit, it picks link 1 and
is granted there at edge 17. P2 follows the bucket to link 0 and leaves it at
edge 24 while the last flit of P1 is unacknowledged on link 1.
